# Run by the layout viewer in batch mode (-rd shapes, target): writes a GDS
# whose top cell holds the rectangles of a shape file.
import pya

layout = pya.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("shapes")
with open(shapes) as handle:  # noqa: F821
    for line in handle:
        fields = line.split("#")[0].split()
        if not fields:
            continue
        layer, datatype, *corners = fields
        cell.shapes(layout.layer(int(layer), int(datatype))).insert(pya.DBox(*(float(value) for value in corners)))
layout.write(target)  # noqa: F821
