#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import SLICE_UTILIZATION, UTILIZATION_TOLERANCE  # noqa: E402
from layout_read import LayoutError, read_def, read_lef  # noqa: E402


def core_box(rows, sites):
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            raise LayoutError(f"no LEF gives the site {row['site']}")
        width, height = sites[row["site"]]
        span_x = row["count_x"] * row["step_x"] if row["count_x"] > 1 else width
        span_y = row["count_y"] * row["step_y"] if row["count_y"] > 1 else height
        boxes.append((row["x"], row["y"], row["x"] + span_x, row["y"] + span_y))
    if not boxes:
        raise LayoutError("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="Utilization of the slice: cells and macros over the core.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        layout = read_def(args.def_path)
        left, bottom, right, top = core_box(layout["rows"], sites)

        # AREAS
        # Fillers and decaps (LEF class CORE SPACER) are left out, taps count.
        areas = {"cells": 0.0, "macros": 0.0}
        counts = {"cells": 0, "macros": 0, "spacers": 0}
        for name, master in layout["components"]:
            macro = macros.get(master)
            if macro is None:
                raise LayoutError(f"no LEF gives {master} ({name})")
            if macro["class"] == "CORE SPACER":
                counts["spacers"] += 1
                continue
            kind = "macros" if macro["class"].startswith(("BLOCK", "RING", "PAD")) else "cells"
            areas[kind] += macro["width"] * macro["height"]
            counts[kind] += 1
    except LayoutError as error:
        print(f"utilization: {error}")
        print("utilization: FAIL")
        return 1

    core = (right - left) * (top - bottom)
    utilization = (areas["cells"] + areas["macros"]) / core
    passed = abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE
    print(f"utilization: {layout['design']}, {args.def_path}")
    print(f"  core      {right - left:9.3f} x {top - bottom:.3f} um = {core:10.1f} um2")
    print(f"  cells     {counts['cells']:9d}        {areas['cells']:10.1f} um2")
    print(f"  macros    {counts['macros']:9d}        {areas['macros']:10.1f} um2")
    print(f"  left out  {counts['spacers']:9d} fillers and decaps")
    print(f"utilization: {'pass' if passed else 'FAIL'}, {100 * utilization:.1f}% "
          f"(target {100 * SLICE_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
