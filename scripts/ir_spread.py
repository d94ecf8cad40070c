#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_points(path, net):
    text = open(path, encoding="utf-8").read()
    match = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    if not match:
        raise CheckError(f"no sources.{net} in {path}")
    points = [(layer, float(x), float(y))
              for layer, x, y in re.findall(r'\["(M\d)", ([-\d.]+), ([-\d.]+)\]', match.group(1))]
    if not points:
        raise CheckError(f"sources.{net} in {path} holds no point")
    return points


def stack_weights(stacks, current_csv, strap_half_um=0.108, reach_um=0.3):
    """Share of the slice's current that each stack carries in the slice's
    own drop run, fed at the same stacks: the current on every segment that
    leaves the stack's patch of M5 strap."""
    columns = {}
    for index, (layer, x, y) in enumerate(stacks):
        columns.setdefault(round(x, 3), []).append((y - reach_um, y + reach_um, index))

    def stack_at(x, y):
        for column_x in (round(x, 3),):
            for low, high, index in columns.get(column_x, ()):
                if low <= y <= high:
                    return index
        for column_x, entries in columns.items():
            if abs(column_x - x) <= strap_half_um:
                for low, high, index in entries:
                    if low <= y <= high:
                        return index
        return None

    currents = [0.0] * len(stacks)
    with open(current_csv, encoding="utf-8") as stream:
        header = stream.readline().strip().split(",")
        if len(header) != 7 or header[-1] != "Current":
            raise CheckError(f"unexpected header in {current_csv}")
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CheckError(f"unparsed line in {current_csv}: {line[:120]}")
            if fields[0] != "M5" and fields[3] != "M5":
                continue
            first = stack_at(float(fields[1]), float(fields[2])) if fields[0] == "M5" else None
            second = stack_at(float(fields[4]), float(fields[5])) if fields[3] == "M5" else None
            if first != second:
                amps = abs(float(fields[6]))
                for index in (first, second):
                    if index is not None:
                        currents[index] += amps
    total = sum(currents)
    if total <= 0.0:
        raise CheckError(f"no current leaves the stacks in {current_csv}")
    return [amps / total for amps in currents], total


def run_net(args, net, weights_path, out_dir):
    env = dict(os.environ)
    env.update({
        "IR_NET": net,
        "IR_OUT": os.path.join(out_dir, f"{net}.voltage.csv"),
        "IR_LEFS": " ".join(args.lef),
        "IR_DEF": args.top_def,
        "IR_KIT_RC": args.kit_rc,
        "IR_VOLTS": str(args.volts),
        "IR_POWER": args.top_power,
        "IR_SLICE_STACKS": args.stacks,
        "IR_SLICE_W": repr(args.slice_w),
        "IR_SLICE_WEIGHTS": weights_path,
        "IR_BUMPS": args.bumps,
        "IR_DROP_M8": "1" if args.drop_m8 else "0",
        "IR_SKIP_UNPLACED": "1" if args.skip_unplaced else "0",
    })
    if args.scale:
        env["IR_SCALE"] = args.scale
    if args.at_pins:
        env["IR_AT_PINS"] = "1"
    log_path = os.path.join(out_dir, f"{net}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(HERE, "ir_spread.tcl")],
                                env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = open(log_path).read()
    if result.returncode != 0 or "ir_spread: done" not in text:
        raise CheckError(f"{net}: the solver session failed (exit {result.returncode}), see {log_path}")
    return text


def read_voltages(path, net, volts):
    worst_all = None
    worst_stack = None
    count = 0
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().strip().split(",")
        if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise CheckError(f"unexpected header in {path}")
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) != len(header):
                raise CheckError(f"unparsed line in {path}: {line[:120]}")
            voltage = float(fields[-1])
            drop = volts - voltage if net != "VSS" else voltage
            entry = (drop, fields[0], fields[3], fields[4])
            count += 1
            if worst_all is None or drop > worst_all[0]:
                worst_all = entry
            if fields[0].startswith(("ir_load_", "u_slice_")) and (worst_stack is None or drop > worst_stack[0]):
                worst_stack = entry
    if count == 0 or worst_stack is None:
        raise CheckError(f"{path} holds no terminal or no slice load")
    return worst_all, worst_stack, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's power run")
    parser.add_argument("--slice-ir", required=True, help="ir folder of the slice's whole run")
    parser.add_argument("--slice-report", required=True, help="report.json of the slice's whole run")
    parser.add_argument("--stacks", required=True, help="the slice's stack feed points")
    parser.add_argument("--bumps", required=True, help="the top's bump feed points")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kit-rc", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--total-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--drop-m8", action="store_true", help="take out every other M8 strap over the slices")
    parser.add_argument("--scale", default="", help="for diagnosis: LAYER=FACTOR ... on the resistances")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--at-pins", action="store_true",
                        help="for diagnosis: each slice draws its power at its pins, as the sign-off's run does")
    parser.add_argument("--skip-unplaced", action="store_true",
                        help="for trials only: leave out powered instances that the layout lacks")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        for path in [args.top_def, args.top_power, args.slice_report,
                     args.stacks, args.bumps, args.kit_rc] + args.lef:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        report = json.load(open(args.slice_report))
        if report.get("verdict") not in ("PASS", "OPEN"):
            raise CheckError(f"the slice's run says {report.get('verdict')}, not PASS or OPEN")
        figures = report.get("figures", {})
        if "power_mw" not in figures or "ir_drop_pct" not in figures:
            raise CheckError(f"{args.slice_report} has no power_mw or ir_drop_pct")
        value = lambda figure: figure["value"] if isinstance(figure, dict) else float(figure)
        args.slice_w = value(figures["power_mw"]) / 1e3
        slice_drop_pct = value(figures["ir_drop_pct"])

        jobs = {}
        for net in NETS:
            stacks = read_points(args.stacks, net)
            weights, total = stack_weights(stacks, os.path.join(args.slice_ir, f"{net}.current.csv"))
            path = os.path.join(args.out, f"{net}.weights")
            with open(path, "w") as stream:
                stream.write("\n".join(f"{w:.9e}" for w in weights) + "\n")
            jobs[net] = path
            print(f"ir_spread: {net} {len(stacks)} stacks carry {total * 1e3:.2f} mA in the slice's own run, "
                  f"largest stack share {max(weights) * 100:.3f}% (even {100 / len(stacks):.3f}%)")

        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {net: pool.submit(run_net, args, net, jobs[net], args.out) for net in NETS}
            for net in NETS:
                futures[net].result()

        failed = False
        for net in NETS:
            worst_all, worst_stack, count = read_voltages(os.path.join(args.out, f"{net}.voltage.csv"), net, args.volts)
            top_pct = 100.0 * worst_all[0] / args.volts
            stack_pct = 100.0 * worst_stack[0] / args.volts
            total_pct = stack_pct + slice_drop_pct
            net_pass = top_pct <= args.limit_pct and total_pct <= args.total_pct
            failed |= not net_pass
            print(f"ir_spread: {net} worst {worst_all[0] * 1e3:.2f} mV ({top_pct:.2f}%) at {worst_all[1]} "
                  f"({worst_all[2]}, {worst_all[3]}) of {count} terminals, limit {args.limit_pct}%")
            print(f"ir_spread: {net} worst stack {worst_stack[0] * 1e3:.2f} mV ({stack_pct:.2f}%) at {worst_stack[1]} "
                  f"({worst_stack[2]}, {worst_stack[3]}), with the slice's own {slice_drop_pct:.2f}%: "
                  f"{total_pct:.2f}%, limit {args.total_pct}%")
            print(f"ir_spread: {net} {'PASS' if net_pass else 'FAIL'}")
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"ir_spread: FAIL: {error}")
        return 1
    print(f"ir_spread: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
