#!/usr/bin/env python3
"""Fail a layout stage on router violations or negative slack that signoff/pending does not list."""

import argparse
import json
import pathlib
import re
import sys

STAGES = {
    "place": "3_5_place_dp",
    "cts": "4_1_cts",
    "route": "5_2_route",
    "final": "6_report",
}

# The layout's own reports time the stage with the committed constraints read
# again, where the flow's metrics use the constraints as the flow wrote them.
SLACK_PATTERN = re.compile(r"\b(setup|hold) (?:wns|WNS) (-?\d+(?:\.\d+)?) ps")


def read_metrics(logs, stage):
    path = logs / f"{STAGES[stage]}.json"
    if not path.is_file():
        raise SystemExit(f"FAIL metrics file {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SystemExit(f"FAIL metrics file {path} is unreadable: {error}")


def pending_keys(path):
    keys = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            raise SystemExit(f"FAIL {path}:{number} has a key without a reason")
        keys.add(parts[0])
    return keys


def report_slack(reports):
    worst = {}
    for path in reports:
        if not path.is_file():
            raise SystemExit(f"FAIL timing report {path} is missing")
        found = SLACK_PATTERN.findall(path.read_text())
        if not found:
            raise SystemExit(f"FAIL timing report {path} has no setup or hold slack line")
        for kind, value in found:
            worst[kind] = min(worst.get(kind, float("inf")), float(value))
    for kind in ("setup", "hold"):
        if kind not in worst:
            raise SystemExit(f"FAIL no {kind} slack in {', '.join(map(str, reports))}")
    return worst


def metric(metrics, suffix):
    found = [value for key, value in metrics.items() if key.endswith(suffix) and ":" not in key]
    if len(found) != 1:
        raise SystemExit(f"FAIL expected one metric ending in {suffix}, found {len(found)}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path, nargs="+")
    parser.add_argument("--key-prefix", help="prefix of the pending keys of the slack items (default LEVEL_flow)")
    parser.add_argument("--drc-report", type=pathlib.Path, nargs="*", default=[],
                        help="router reports of later rounds (a post-route repair), whose violations count too")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failures = 0

    # SLACK
    prefix = args.key_prefix or f"{args.level}_flow"
    for kind, worst in report_slack(args.report).items():
        key = f"{prefix}_{kind}"
        if worst >= 0:
            print(f"PASS {key}: worst slack {worst:.1f} ps")
        elif key in listed:
            print(f"OPEN {key}: worst slack {worst:.1f} ps, listed in {args.pending}")
        else:
            print(f"FAIL {key}: worst slack {worst:.1f} ps, not listed in {args.pending}")
            failures += 1

    # ROUTER VIOLATIONS
    if args.stage in ("route", "final"):
        route = read_metrics(args.logs, "route")
        errors = metric(route, "detailedroute__route__drc_errors")
        for path in args.drc_report:
            if not path.is_file():
                raise SystemExit(f"FAIL router report {path} is missing")
            later = sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))
            print(f"     {path.name}: {later} router violations")
            errors = later
        key = f"{args.level}_flow_drc"
        if errors == 0:
            print(f"PASS {key}: no router violation")
        elif key in listed:
            print(f"OPEN {key}: {errors:.0f} router violations, listed in {args.pending}")
        else:
            print(f"FAIL {key}: {errors:.0f} router violations, not listed in {args.pending}")
            failures += 1

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
