#!/usr/bin/env python3

import argparse
import math
import os
import sys

GROUPS = {
    "top": ["weight_bus", "link", "partial_sum", "reset", "scan", "stream", "apb", "other"],
    "slice": ["link", "weight_bus", "status", "reset", "scan", "sram", "other"],
}
COLUMNS = ["endpoint", "startpoint", "group", "slack_ps"]
AGAINST = ["coupling", "bound"]
CHECKS = {"slow": "setup", "fast": "hold"}
WORST_COUNT = 5


class InputError(Exception):
    pass


# READINGS

def read_reading(path, groups):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: the first line must be the header {' '.join(COLUMNS)}")
    endpoints = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        endpoint, startpoint, group, slack_text = fields
        if not endpoint:
            raise InputError(f"{path} line {number}: no endpoint")
        if group not in groups:
            raise InputError(f"{path} line {number}: unknown group {group!r}")
        try:
            slack = float(slack_text)
        except ValueError:
            raise InputError(f"{path} line {number}: slack {slack_text!r} is not a number")
        if not math.isfinite(slack):
            raise InputError(f"{path} line {number}: slack {slack_text!r} is not finite")
        if endpoint in endpoints:
            raise InputError(f"{path} line {number}: endpoint {endpoint} given twice")
        endpoints[endpoint] = (startpoint, group, slack)
    return endpoints


# COMPARISON
# An endpoint keeps the group of its plain reading, so that its two slacks
# are compared in one row even where the worst path starts elsewhere with
# coupling. An endpoint of one reading alone takes that reading's group.

def compare(plain, coupling, groups):
    rows = {group: {"endpoints": 0, "plain": None, "coupling": None, "drop": None, "negative": 0} for group in groups}
    changed = 0
    for endpoint in plain.keys() | coupling.keys():
        before = plain.get(endpoint)
        after = coupling.get(endpoint)
        row = rows[(before or after)[1]]
        row["endpoints"] += 1
        if before:
            row["plain"] = before[2] if row["plain"] is None else min(row["plain"], before[2])
        if after:
            row["coupling"] = after[2] if row["coupling"] is None else min(row["coupling"], after[2])
            if after[2] < 0 and (before is None or before[2] >= 0):
                row["negative"] += 1
        if before and after:
            drop = before[2] - after[2]
            row["drop"] = drop if row["drop"] is None else max(row["drop"], drop)
            if before[1] != after[1]:
                changed += 1
    return rows, changed


def title(run):
    parts = run.split("_")
    if len(parts) == 3 and parts[1] in CHECKS:
        return f"{parts[0]} mode, {parts[2]} at the {parts[1]} corner ({run})"
    return run


def number(value):
    return "-" if value is None else f"{value:.1f}"


def table(run, plain, coupling, groups, against="coupling"):
    rows, changed = compare(plain, coupling, groups)
    total = {"endpoints": sum(row["endpoints"] for row in rows.values())}
    for key, pick in (("plain", min), ("coupling", min), ("drop", max)):
        values = [row[key] for row in rows.values() if row[key] is not None]
        total[key] = pick(values) if values else None
    total["negative"] = sum(row["negative"] for row in rows.values())
    lines = [f"{title(run)}: slack in ps",
             f"  {'group':<12}{'endpoints':>10}{'worst plain':>13}{'worst ' + against:>16}{'largest drop':>14}"
             f"{'new negative':>14}"]
    for group, row in list(rows.items()) + [("total", total)]:
        lines.append(f"  {group:<12}{row['endpoints']:>10}{number(row['plain']):>13}{number(row['coupling']):>16}"
                     f"{number(row['drop']):>14}{row['negative']:>14}")
    only = len(plain.keys() ^ coupling.keys())
    lines.append(f"  endpoints in one reading only: {only}; endpoints whose worst path changes group with {against}: "
                 f"{changed}")
    for reading, endpoints in zip(("plain", against), (plain, coupling)):
        lines.append(f"  worst {WORST_COUNT} {reading}:")
        worst = sorted(endpoints.items(), key=lambda item: (item[1][2], item[0]))[:WORST_COUNT]
        for endpoint, (startpoint, group, slack) in worst:
            lines.append(f"    {slack:>9.1f}  {group:<12} {startpoint} -> {endpoint}")
    return total["endpoints"], "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Summarize the router's plain and coupling slack by net group, one table a mode and check.")
    parser.add_argument("folder", help="folder of RUN_plain.tsv and RUN_coupling.tsv")
    parser.add_argument("runs", nargs="+", metavar="RUN", help="mode_corner_check, for example func_slow_setup")
    parser.add_argument("--out", help="also write the summary to this file")
    parser.add_argument("--against", choices=AGAINST, default="coupling",
                        help="the reading compared with the plain one: the router's crosstalk terms, or the "
                             "extraction's couplings doubled for setup and dropped for hold")
    parser.add_argument("--level", choices=sorted(GROUPS), default="top",
                        help="the level whose net groups the readings use, in the order of the table's rows")
    arguments = parser.parse_args()

    groups = GROUPS[arguments.level]
    tables = []
    try:
        for run in arguments.runs:
            plain, coupling = (read_reading(os.path.join(arguments.folder, f"{run}_{reading}.tsv"), groups)
                               for reading in ("plain", arguments.against))
            count, text = table(run, plain, coupling, groups, arguments.against)
            if count == 0:
                raise InputError(f"{run}: no endpoint in any group")
            tables.append(text)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1

    summary = "\n\n".join(tables)
    print(summary)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
