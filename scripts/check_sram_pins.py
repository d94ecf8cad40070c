#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SUPPLY_NETS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(
        description="Every supply shape on the SRAMs' pin layer over an SRAM lies inside a pin of its own net.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram*", help="master name pattern of the SRAMs")
    parser.add_argument("--layer", default="M4")
    arguments = parser.parse_args()

    try:
        macros = floorplan.read_lef(arguments.lef)
        tech = floorplan.read_tech(arguments.lef)
        layout = floorplan.read_def(arguments.def_path)
        if not tech["layers"]:
            raise floorplan.ParseError("no technology LEF among the LEF files")

        # PINS OF EACH SRAM
        srams = []
        for name, component in layout["components"].items():
            if not fnmatch.fnmatch(component["master"], arguments.macro):
                continue
            macro = macros.get(component["master"])
            if macro is None or component["x"] is None:
                raise floorplan.ParseError(f"{name} ({component['master']}) has no LEF or no placement")
            pins = {}
            for net in SUPPLY_NETS:
                pin = macro["pins"].get(net)
                if pin is None:
                    raise floorplan.ParseError(f"{component['master']} has no pin {net}")
                pins[net] = [floorplan.instance_rect(component, macro, shape[1:])
                             for shape in pin["shapes"] if shape[0] == arguments.layer]
                if not pins[net]:
                    raise floorplan.ParseError(f"{component['master']} has no {net} shape on {arguments.layer}")
            srams.append((name, floorplan.box(component, macro), pins))
        if not srams:
            raise floorplan.ParseError(f"no instance of {arguments.macro} in {arguments.def_path}")

        # SUPPLY SHAPES OVER THEM
        checked, stray = 0, []
        for net, kind, shapes, special in floorplan.read_wiring(layout, tech, ("SPECIALNETS",), set(SUPPLY_NETS)):
            for layer, *rect in shapes:
                if layer != arguments.layer:
                    continue
                for name, outline, pins in srams:
                    if not floorplan.overlaps(rect, outline):
                        continue
                    checked += 1
                    if not any(floorplan.contains(pin, rect) for pin in pins[net]):
                        stray.append((net, name, rect))
    except (floorplan.ParseError, OSError) as error:
        print(f"sram pins: FAIL: {error}")
        return 1

    print(f"sram pins: {len(srams)} SRAMs, {checked} {arguments.layer} supply shapes over them, "
          f"{len(stray)} outside a pin of their own net")
    for net, name, rect in stray[:10]:
        print(f"  {net} over {name} at ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f})")
    if checked == 0 or stray:
        print("sram pins: FAIL")
        return 1
    print("sram pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
