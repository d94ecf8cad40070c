#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_read import LayoutError, read_def  # noqa: E402
from scan_netlist import NetlistError, read_netlists  # noqa: E402

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_LIMIT = 0.35


def masters_of(path, top):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return [master for name, master in read_def(path)["components"]]
    modules = read_netlists([path])
    if top is None and len(modules) == 1:
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path} holds {len(modules)} modules; name the level with --top")
    return [instance.cell for instance in modules[top].instances]


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    parser.add_argument("layout", help="netlist (.v) or DEF")
    parser.add_argument("--top", help="module to count, where the netlist holds several")
    parser.add_argument("--macro", action="append", default=[], help="name pattern of a macro or block, not counted")
    args = parser.parse_args()

    try:
        masters = masters_of(args.layout, args.top)
    except (LayoutError, NetlistError, OSError) as error:
        print(f"vt share: {error}")
        print("vt share: FAIL")
        return 1

    # COUNT
    # Taps, fillers and decaps carry no logic and are left out.
    counts = {name: 0 for name in VT_NAMES.values()}
    macros = {}
    unknown = {}
    for master in masters:
        match = KIT_CELL.match(master)
        if match and PHYSICAL.match(master):
            continue
        if match:
            counts[VT_NAMES[match.group(2)]] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro):
            macros[master] = macros.get(master, 0) + 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    cells = sum(counts.values())
    share = counts["SLVT"] / cells if cells else 0.0
    print(f"vt share: {args.layout}")
    print(f"  {'threshold':10s} {'cells':>8s} {'share':>7s}")
    for name, count in counts.items():
        print(f"  {name:10s} {count:8d} {100 * count / max(cells, 1):6.1f}%")
    print(f"  {'all':10s} {cells:8d}")
    if macros:
        print("  not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))
    if unknown:
        print("vt share: unknown masters " + ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:8]))
    passed = cells > 0 and not unknown and share <= SLVT_LIMIT
    print(f"vt share: {'pass' if passed else 'FAIL'}, SLVT {100 * share:.1f}% of {cells} cells (limit {100 * SLVT_LIMIT:.0f}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
