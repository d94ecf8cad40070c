#!/usr/bin/env python3

import argparse
import os
import sys
from collections import defaultdict

from coupling_summary import GROUPS, InputError, read_reading

NET_GROUPS = ["partial_sum", "link", "weight_bus", "scan", "reset", "stream", "apb", "clock", "other"]
PATH_GROUPS = ["weight_bus", "link", "partial_sum", "reset", "scan", "stream", "apb", "other"]
READINGS = {"top_flow": "top, flow", "top": "top, pairs", "slices": "with slices"}
WORST_COUNT = 5


# EXTRACTION

def read_spef(path, wanted=None):
    """Total capacitance of every net and its couplings to other nets, in fF.

    Couplings are kept only for nets in wanted, when it is given."""
    names = {}
    totals = {}
    raw = []
    pin_nets = {}
    scale = 1.0
    state = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if state == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    key, _, value = line.partition(" ")
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                state = None
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                totals[net] = float(total) * scale
            elif line.startswith("*CONN"):
                state = "conn"
            elif line.startswith("*CAP"):
                state = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                state = None
            elif state == "conn" and line[:2] in ("*I", "*P"):
                pin_nets[line.split()[1]] = net
            elif state == "cap":
                fields = line.split()
                if len(fields) == 4 and (wanted is None or names.get(net, net) in wanted):
                    raw.append((net, fields[2], float(fields[3]) * scale))
    couplings = defaultdict(lambda: defaultdict(float))
    for net, node, cap in raw:
        other = pin_nets.get(node)
        if other is None:
            other = node.rsplit(":", 1)[0] if node.rsplit(":", 1)[0] in totals else node
        couplings[names.get(net, net)][names.get(other, other)] += cap
    return {names.get(net, net): total for net, total in totals.items()}, couplings


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def is_slice_net(name):
    return name.startswith("u_slice_") and "/" in name


def capacitance_table(over, ports, top_totals, slice_totals, couplings):
    own = {(row["top_net"], row["slice_net"].replace("\\", "")) for row in ports}
    rows = {group: {"nets": 0, "top": 0.0, "slices": 0.0, "coupling": 0.0, "share": 0.0, "share_net": "",
                    "neighbour": 0.0, "neighbour_name": ""} for group in NET_GROUPS}
    per_net = []
    for entry in over:
        net = entry["net"]
        if net not in top_totals or net not in slice_totals:
            raise InputError(f"net {net} is in one extraction only")
        neighbours = {other: cap for other, cap in couplings.get(net, {}).items()
                      if is_slice_net(other) and (net, other) not in own}
        coupling = sum(neighbours.values())
        row = rows[entry["group"]]
        row["nets"] += 1
        row["top"] += top_totals[net]
        row["slices"] += slice_totals[net]
        row["coupling"] += coupling
        share = coupling / top_totals[net] if top_totals[net] > 0 else 0.0
        if share > row["share"]:
            row["share"], row["share_net"] = share, net
        if neighbours:
            other, cap = max(neighbours.items(), key=lambda item: item[1])
            if cap > row["neighbour"]:
                row["neighbour"], row["neighbour_name"] = cap, f"{net} to {other}"
        per_net.append((share, net, entry["group"], top_totals[net], slice_totals[net], coupling, len(neighbours)))

    lines = ["Top nets over the slices: capacitance in fF, coupling to slice wires against the top-only total",
             f"  {'group':<12}{'nets':>6}{'top only':>11}{'with slices':>13}{'to slices':>11}{'share':>8}"
             f"{'largest share':>15}{'largest neighbour':>19}"]
    total = {"nets": 0, "top": 0.0, "slices": 0.0, "coupling": 0.0}
    for group in NET_GROUPS:
        row = rows[group]
        if row["nets"] == 0:
            continue
        for key in total:
            total[key] += row[key]
        lines.append(f"  {group:<12}{row['nets']:>6}{row['top']:>11.1f}{row['slices']:>13.1f}{row['coupling']:>11.1f}"
                     f"{100 * row['coupling'] / row['top']:>7.1f}%{100 * row['share']:>14.1f}%"
                     f"{row['neighbour']:>19.3f}")
    lines.append(f"  {'total':<12}{total['nets']:>6}{total['top']:>11.1f}{total['slices']:>13.1f}"
                 f"{total['coupling']:>11.1f}{100 * total['coupling'] / max(total['top'], 1e-9):>7.1f}%")
    lines.append("  largest neighbour by group:")
    for group in NET_GROUPS:
        if rows[group]["neighbour_name"]:
            lines.append(f"    {group:<12} {rows[group]['neighbour']:.3f} fF, {rows[group]['neighbour_name']}")
    lines.append(f"  largest {WORST_COUNT} shares: share, net, group, top only, with slices, to slices, slice neighbours")
    for share, net, group, top, slices, coupling, count in sorted(per_net, reverse=True)[:WORST_COUNT]:
        lines.append(f"    {100 * share:5.1f}%  {net:<28} {group:<12} {top:7.2f} {slices:7.2f} {coupling:7.2f} {count:6d}")
    return "\n".join(lines)


# TIMING

def slack_table(run, readings, reference):
    parts = run.split("_")
    lines = [f"{parts[0]} mode, {parts[2]} at the {parts[1]} corner ({run}): slack in ps",
             f"  {'group':<12}{'endpoints':>10}{'top, flow':>11}{'top, pairs':>12}{'with slices':>13}"
             f"{'largest drop':>14}{'new negative':>14}{'against flow':>14}"]
    top, slices = readings["top"], readings["slices"]
    rows = {group: {"endpoints": 0, "worst": {}, "drop": None, "negative": 0, "against_flow": 0}
            for group in PATH_GROUPS}
    for endpoint, (_, group, slack) in top.items():
        row = rows[group]
        row["endpoints"] += 1
        for reading, slacks in readings.items():
            if endpoint not in slacks:
                raise InputError(f"{run}: {endpoint} is not timed in the {reading} reading")
            value = slacks[endpoint][2]
            row["worst"][reading] = min(row["worst"].get(reading, value), value)
        drop = slack - slices[endpoint][2]
        row["drop"] = drop if row["drop"] is None else max(row["drop"], drop)
        if slices[endpoint][2] < 0 <= slack:
            row["negative"] += 1
        if slices[endpoint][2] < 0 <= readings["top_flow"][endpoint][2]:
            row["against_flow"] += 1
    total = {"endpoints": 0, "worst": {}, "drop": None, "negative": 0, "against_flow": 0}
    for group in PATH_GROUPS:
        row = rows[group]
        total["endpoints"] += row["endpoints"]
        total["negative"] += row["negative"]
        total["against_flow"] += row["against_flow"]
        for reading, value in row["worst"].items():
            total["worst"][reading] = min(total["worst"].get(reading, value), value)
        if row["drop"] is not None:
            total["drop"] = row["drop"] if total["drop"] is None else max(total["drop"], row["drop"])
    for group, row in list(rows.items()) + [("total", total)]:
        cells = ["-" if reading not in row["worst"] else f"{row['worst'][reading]:.1f}" for reading in READINGS]
        drop = "-" if row["drop"] is None else f"{row['drop']:.1f}"
        lines.append(f"  {group:<12}{row['endpoints']:>10}{cells[0]:>11}{cells[1]:>12}{cells[2]:>13}{drop:>14}"
                     f"{row['negative']:>14}{row['against_flow']:>14}")
    if reference is not None:
        apart = [abs(reference[endpoint][2] - readings["top_flow"][endpoint][2])
                 for endpoint in reference if endpoint in readings["top_flow"]]
        missing = len(reference.keys() ^ readings["top_flow"].keys())
        lines.append(f"  top, flow against the reference bound: {len(reference)} endpoints, {missing} in one only, "
                     f"{sum(value > 0.1 for value in apart)} apart by more than 0.1 ps, largest "
                     f"{max(apart, default=0.0):.2f} ps")
    worst = sorted(slices.items(), key=lambda item: (item[1][2], item[0]))[:WORST_COUNT]
    lines.append(f"  worst {WORST_COUNT} with slices (top, pairs in brackets):")
    for endpoint, (startpoint, group, slack) in worst:
        lines.append(f"    {slack:>8.1f} ({top[endpoint][2]:.1f})  {top[endpoint][1]:<12} {startpoint} -> {endpoint}")
    return "\n".join(lines)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Summarize the coupling between the top's nets over the slices and the slices' own wires: "
                    "capacitance by net group, and slack by path group against the top alone.")
    parser.add_argument("folder", help="folder of the slice coupling run")
    parser.add_argument("runs", nargs="+", metavar="RUN", help="mode_corner_check, for example func_slow_setup")
    parser.add_argument("--top-spef", required=True, help="the top alone, as the flow extracts it")
    parser.add_argument("--slices-spef", required=True, help="the top with the slice wires")
    parser.add_argument("--reference", help="folder of the top's bound readings (RUN_bound.tsv)")
    parser.add_argument("--out", help="also write the summary to this file")
    arguments = parser.parse_args()

    try:
        over = read_table(os.path.join(arguments.folder, "over_slices.tsv"))
        ports = read_table(os.path.join(arguments.folder, "slice_ports.tsv"))
        top_totals, _ = read_spef(arguments.top_spef, wanted=set())
        slice_totals, couplings = read_spef(arguments.slices_spef, wanted={entry["net"] for entry in over})
        sections = [capacitance_table(over, ports, top_totals, slice_totals, couplings)]
        for run in arguments.runs:
            readings = {reading: read_reading(os.path.join(arguments.folder, f"{run}_{reading}.tsv"), GROUPS["top"])
                        for reading in READINGS}
            reference = None
            if arguments.reference:
                reference = read_reading(os.path.join(arguments.reference, f"{run}_bound.tsv"), GROUPS["top"])
            sections.append(slack_table(run, readings, reference))
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    summary = "\n\n".join(sections)
    print(summary)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
