# Run by the layout viewer in batch mode (-rd source, target, layers, pins):
# copies a GDS with only the given layers, and draws the rectangles of a pin
# file into the cells that it names, in each cell's own frame.
import json

import pya

keep = {tuple(int(part) for part in layer.split("/")) for layer in layers.split(",")}  # noqa: F821
layout = pya.Layout()
layout.read(source)  # noqa: F821
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in keep:
        layout.delete_layer(index)

# PINS
drawn = 0
if pins:  # noqa: F821
    with open(pins) as handle:  # noqa: F821
        for cell_name, shapes in json.load(handle).items():
            cell = layout.cell(cell_name)
            if cell is None:
                raise SystemExit(f"deck layers: no cell {cell_name} in {source}")  # noqa: F821
            for layer, datatype, x0, y0, x1, y1 in shapes:
                target_layer = layout.layer(layer, datatype)
                cell.shapes(target_layer).insert(pya.DBox(x0, y0, x1, y1))
                drawn += 1

layout.write(target)  # noqa: F821
print(f"deck layers: kept {sorted(keep)}, drew {drawn} pin shapes")
