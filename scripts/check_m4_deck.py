#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# GDS LAYERS OF THE KIT
# M4, V4 and M5 are all that the deck's M4 and V4 rules read.
GDS_LAYERS = {"M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}
JUDGED_PREFIXES = ("M4.", "V4.")
REQUIRED_RULES = ("M4.W.3", "M4.S.2", "V4.M4.EN.1")


def pin_shapes(lef_paths, layer):
    shapes = {}
    for name, macro in floorplan.read_lef(lef_paths).items():
        rects = [shape[1:] for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        if not rects:
            raise floorplan.ParseError(f"{name} has no pin on {layer}")
        shapes[name] = [[*GDS_LAYERS[layer], *rect] for rect in rects]
    if not shapes:
        raise floorplan.ParseError("no macro in the pin LEF files")
    return shapes


def read_markers(path):
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    top = root.findtext("top-cell")
    if categories is None or items is None or not top:
        raise floorplan.ParseError(f"no rule list, marker list or top cell in {path}")
    rules = {element.findtext("name") for element in categories.iter("category")}
    markers = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise floorplan.ParseError(f"marker of unknown rule '{rule}' in {path}")
        text = item.findtext("values/value") or ""
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text.partition(":")[2])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise floorplan.ParseError(f"cannot read the place of a marker of {rule} in {path}: {text}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, item.findtext("cell"), (min(xs), min(ys), max(xs), max(ys))))
    return top, rules, markers


def run_deck(arguments, gds, work):
    os.makedirs(work, exist_ok=True)
    layers_gds = os.path.join(work, "layers.gds")
    markers = os.path.join(work, "markers.lyrdb")
    pins = ""
    if arguments.pin_lef:
        pins = os.path.join(work, "pins.json")
        with open(pins, "w") as handle:
            json.dump(pin_shapes(arguments.pin_lef, "M4"), handle)
    for stale in (layers_gds, markers):
        if os.path.exists(stale):
            os.remove(stale)

    # LAYER COPY AND DECK
    layers = ",".join(f"{number}/{datatype}" for number, datatype in GDS_LAYERS.values())
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "deck_layers.py")
    steps = [
        [arguments.klayout, "-b", "-r", script, "-rd", f"source={gds}",
         "-rd", f"target={layers_gds}", "-rd", f"layers={layers}", "-rd", f"pins={pins}"],
        [arguments.klayout, "-b", "-r", arguments.deck, "-rd", f"in_gds={layers_gds}",
         "-rd", f"report_file={markers}"],
    ]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True)
        if result.returncode != 0:
            raise floorplan.ParseError(f"{os.path.basename(step[3])} ended with {result.returncode}: "
                                       f"{(result.stderr or result.stdout).strip()[-400:]}")
        for line in result.stdout.splitlines():
            if line.startswith("deck layers:"):
                print(line)
    if not os.path.isfile(markers):
        raise floorplan.ParseError(f"the deck wrote no marker database {markers}")
    top, rules, found = read_markers(markers)
    missing = [rule for rule in REQUIRED_RULES if rule not in rules]
    if missing:
        raise floorplan.ParseError(f"the marker database has no rule {', '.join(missing)}")
    return top, found


def macro_outlines(def_path, lef_paths, pattern):
    macros = floorplan.read_lef(lef_paths)
    layout = floorplan.read_def(def_path)
    outlines = []
    for name, component in layout["components"].items():
        if not fnmatch.fnmatch(component["master"], pattern):
            continue
        macro = macros.get(component["master"])
        if macro is None or component["x"] is None:
            raise floorplan.ParseError(f"{name} ({component['master']}) has no LEF or no placement")
        outlines.append(floorplan.box(component, macro))
    if not outlines:
        raise floorplan.ParseError(f"no instance of {pattern} in {def_path}")
    return outlines


def judged(top, markers, outlines):
    # A marker inside a cell other than the top (a via) stands for every
    # placement of that cell, so it is judged wherever it is.
    return [marker for marker in markers if marker[0].startswith(JUDGED_PREFIXES) and (
        marker[1] != top or any(floorplan.contains(outline, marker[2]) for outline in outlines))]


def marker_key(marker):
    return marker[0], marker[1], tuple(round(value, 3) for value in marker[2])


def main():
    parser = argparse.ArgumentParser(
        description="Runs the kit's DRC deck on the M4, V4 and M5 shapes of a GDS and fails on any M4.W.3 "
                    "marker and on any other M4 or V4 marker over the macros.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the GDS's DEF, for the macros' places")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--macro", default="fakeram*", help="master name pattern of the macros")
    parser.add_argument("--work", required=True, help="folder for the layer copies and marker databases")
    parser.add_argument("--deck", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--pin-lef", nargs="*", default=[],
                        help="macro LEFs whose M4 pins are drawn into the GDS cells of the same name")
    parser.add_argument("--baseline", help="an earlier GDS of the same design: its markers over the macros "
                                           "are not judged again")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.deck):
            raise floorplan.ParseError(f"no deck at {arguments.deck}")
        outlines = macro_outlines(arguments.def_path, arguments.lef, arguments.macro)
        top, markers = run_deck(arguments, arguments.gds, os.path.join(arguments.work, "design"))
        known = set()
        if arguments.baseline:
            base_top, base_markers = run_deck(arguments, arguments.baseline, os.path.join(arguments.work, "baseline"))
            known = {marker_key(marker) for marker in judged(base_top, base_markers, outlines)
                     if marker[0] != "M4.W.3"}
    except (floorplan.ParseError, OSError, ElementTree.ParseError) as error:
        print(f"m4 deck: FAIL: {error}")
        return 1

    totals = collections.Counter(marker[0] for marker in markers)
    failing = [marker for marker in judged(top, markers, outlines) if marker_key(marker) not in known]
    print(f"m4 deck: {arguments.gds}, {len(outlines)} macros, markers by rule in the whole layout: "
          + (", ".join(f"{rule} {count}" for rule, count in sorted(totals.items())) or "none"))
    if arguments.baseline:
        print(f"m4 deck: {len(known)} markers over the macros in {arguments.baseline} not judged again")
    print(f"m4 deck: {len(failing)} M4 or V4 markers judged")
    for rule, cell, bbox in failing[:20]:
        print(f"  {rule} in {cell} at ({bbox[0]:.3f} {bbox[1]:.3f}) ({bbox[2]:.3f} {bbox[3]:.3f})")
    if failing:
        print("m4 deck: FAIL")
        return 1
    print("m4 deck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
