#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_netlist import Connectivity, NetlistError, read_netlists, read_port_directions  # noqa: E402
from scan_testbench import write_testbench  # noqa: E402

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\w*_ASAP7_75t_\w+$")
OTHER_VT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")

EXTRA_BITS = 64


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []           # (hierarchical name, edge)
        self.inversions = 0
        self.blocks = []          # (instance, pin, inner chain) entered
        self.index = None
        self.latency = None

    def edges(self):
        return [edge for name, edge in self.flops]


# CELL MODELS
# The kit's models are given for RVT only. Cells of the other threshold
# voltages have the same function and pins, so a copy of the netlist maps
# them onto the RVT models.

def rvt_name(cell):
    match = OTHER_VT.match(cell)
    return match.group(1) + "R" if match else cell


def kit_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        raise ChainError(f"no cell models in {folder}")
    return models


# CHAIN TRACE

class Level:
    def __init__(self, modules, directions, args):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = module.ports
        self.args = args
        self.connectivity = {}
        self.block_chains = {}

    def ports_of(self, cell):
        return self.directions.get(cell) or self.directions.get(rvt_name(cell))

    def connect(self, module_name):
        if module_name not in self.connectivity:
            module = self.modules[module_name]
            lookup = {instance.cell: self.ports_of(instance.cell) for instance in module.instances}
            connectivity = Connectivity(module, {cell: ports for cell, ports in lookup.items() if ports})
            if connectivity.unknown_cells:
                cells = ", ".join(sorted(connectivity.unknown_cells)[:8])
                raise ChainError(f"{module_name}: no model gives the pins of {cells}")
            self.connectivity[module_name] = connectivity
        return self.connectivity[module_name]

    def is_block(self, cell):
        return cell in self.modules

    def enabled_by_scan_mode(self, connectivity, net):
        inverted = 0
        for _ in range(64):
            if net == self.args.scan_mode:
                return inverted == 0
            driver = connectivity.drivers.get(net)
            if driver is None:
                return False
            instance, pin = driver
            if instance.cell == "assign" or BUFFER.match(instance.cell):
                net = connectivity.inputs[instance.name]["A"]
            elif INVERTER.match(instance.cell):
                inverted ^= 1
                net = connectivity.inputs[instance.name]["A"]
            else:
                return False
        return False

    # Stops on the way from one net: the scan input of a flop or of a block,
    # or a scan output port. Buffers, inverters and the AND gates that
    # scan_mode opens at the chain ends are passed through.
    def stops_from(self, connectivity, net, exits):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in exits:
                stops.append(("port", current, None, inverted))
            for instance, pin in connectivity.loads.get(current, []):
                cell = instance.cell
                output = connectivity.outputs.get(instance.name, {})
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", instance, pin, inverted))
                elif self.is_block(cell):
                    base = pin.split("[")[0]
                    if base == self.args.scan_in:
                        stops.append(("block", instance, pin, inverted))
                elif cell == "assign" or BUFFER.match(cell):
                    if "Y" in output:
                        pending.append((output["Y"], inverted))
                elif INVERTER.match(cell):
                    if "Y" in output:
                        pending.append((output["Y"], inverted ^ 1))
                elif AND_GATE.match(cell) and pin in ("A", "B") and "Y" in output:
                    other = connectivity.inputs[instance.name].get("B" if pin == "A" else "A")
                    if other and self.enabled_by_scan_mode(connectivity, other):
                        pending.append((output["Y"], inverted))
        return stops

    def trace(self, module_name, start_port, prefix):
        connectivity = self.connect(module_name)
        module = self.modules[module_name]
        exits = set(module.port_bits(self.args.scan_out))
        chain = Chain(start_port)
        net = start_port
        visited = set()
        while True:
            stops = self.stops_from(connectivity, net, exits)
            where = f"{module_name} net {net}"
            if not stops:
                raise ChainError(f"chain from {prefix}{start_port} is broken at {where} after {len(chain.flops)} flops")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise ChainError(f"chain from {prefix}{start_port} branches at {where} to {names}")
            kind, target, pin, inverted = stops[0]
            chain.inversions += inverted
            if kind == "port":
                chain.end = target
                return chain
            if target.name in visited:
                raise ChainError(f"chain from {prefix}{start_port} loops at {prefix}{target.name}")
            visited.add(target.name)
            if kind == "flop":
                edge = "rise" if SCAN_FLOP.match(target.cell).group(1) == "H" else "fall"
                chain.flops.append((prefix + target.name, edge))
                outputs = connectivity.outputs.get(target.name, {})
                if "QN" in outputs:
                    chain.inversions += 1
                    net = outputs["QN"]
                elif "Q" in outputs:
                    net = outputs["Q"]
                else:
                    raise ChainError(f"scan flop {prefix}{target.name} drives nothing")
                continue
            inner = self.block_chain(target.cell, pin)
            chain.blocks.append((prefix + target.name, pin, inner))
            chain.flops.extend((f"{prefix}{target.name}/{name}", edge) for name, edge in inner.flops)
            chain.inversions += inner.inversions
            net = connectivity.outputs.get(target.name, {}).get(inner.end)
            if net is None:
                raise ChainError(f"{prefix}{target.name}/{inner.end} is not connected")

    def block_chain(self, cell, port):
        key = (cell, port)
        if key not in self.block_chains:
            self.block_chains[key] = self.trace(cell, port, f"{cell}:")
            self.block_chains[key].flops = [(name.split(":", 1)[1], edge) for name, edge in self.block_chains[key].flops]
        return self.block_chains[key]

    def scan_flops(self, module_name, prefix=""):
        names = []
        for instance in self.modules[module_name].instances:
            if SCAN_FLOP.match(instance.cell):
                names.append(prefix + instance.name)
            elif self.is_block(instance.cell):
                names.extend(self.scan_flops(instance.cell, f"{prefix}{instance.name}/"))
        return names


def describe(stop):
    kind, target, pin, inverted = stop
    if kind == "port":
        return f"port {target}"
    return f"{target.name}/{pin}"


# LATENCY
# A bit is driven a quarter period after a rising edge and scan_out is read
# three quarters after one. A falling-edge flop takes its bit at the next
# half period, so a chain that starts with such flops is read earlier.

def latency(edges):
    time = 0.25
    for edge in edges:
        if edge == "rise":
            time = int(time) + 1
        else:
            time = int(time + 0.5) + 0.5
    return int(time)


# SIMULATION

def write_files(args, level, build, chains):
    top = level.modules[args.top]
    models = kit_models(args.flow_home)
    netlist_copy = os.path.join(build, "netlist.v")
    cells = set()
    # Cells without pins (taps) have no model and are left out of the copy.
    with open(netlist_copy, "w") as output:
        for path in args.netlist + args.block:
            text = open(path, encoding="utf-8", errors="replace").read()
            text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
            text = re.sub(r"^\s*[\w$]+\s+(?:\\\S+|[\w$]+)\s*\(\s*\)\s*;", "", text, flags=re.M)
            output.write(text)
            output.write("\n")
    for module in level.modules.values():
        cells.update(rvt_name(instance.cell) for instance in module.instances if instance.pins)
    known = set(level.directions)
    missing = sorted(cell for cell in cells if cell not in known)
    if missing:
        raise ChainError(f"no simulation model for {', '.join(missing[:8])}")

    asserted = []
    for item in args.asserted:
        cell, pin = item.split("/")
        instances = [instance.name for instance in top.instances if instance.cell == cell]
        if not instances:
            raise ChainError(f"{args.top} has no instance of {cell}, whose {pin} must stay asserted")
        asserted.extend((name, pin) for name in instances)

    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        if name in top.ports:
            holds[name] = int(value, 0)
    testbench = os.path.join(build, "scan_shift_tb.v")
    write_testbench(testbench, top, chains, args, holds, asserted, EXTRA_BITS)

    files = os.path.join(build, "files.f")
    with open(files, "w") as output:
        for model in models:
            output.write(f"-v {model}\n")
        for model in args.model:
            output.write(f"{model}\n")
        output.write(f"{netlist_copy}\n{testbench}\n")
    return files, models, netlist_copy, testbench


def simulate(args, build, files, models, netlist_copy, testbench):
    log = os.path.join(build, "simulation.log")
    if args.simulator == "team":
        command = [os.path.join(PROJECT, "tools", "simulate.sh"), files, "scan_shift_tb", "1", log, "netlist",
                   str(args.seconds)]
        status = run(command, args.seconds + 60)
    else:
        binary = os.path.join(build, "scan_shift_tb.vvp")
        command = ["iverilog", "-g2012", "-gno-specify", "-s", "scan_shift_tb", "-o", binary]
        command += [item for model in models for item in ("-l", model)]
        command += args.model + [netlist_copy, testbench]
        status = run(command, args.seconds, log)
        if status == 0:
            status = run(["vvp", "-n", binary], args.seconds, log, append=True)
    try:
        text = open(log, encoding="utf-8", errors="replace").read()
    except OSError:
        text = ""
    return status, text, log


def run(command, seconds, log=None, append=False):
    try:
        if log is None:
            return subprocess.run(command, timeout=seconds).returncode
        with open(log, "a" if append else "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        print(f"scan: {command[0]} stopped after {seconds} s")
        return 124
    except OSError as error:
        print(f"scan: cannot run {command[0]}: {error}")
        return 127


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", nargs="+", help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--block-chains", type=int, default=4, help="chains of each block, chain n*B+k runs through block n's chain k")
    parser.add_argument("--clock", required=True, help="port that clocks the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input held through the shift")
    parser.add_argument("--asserted", action="append", default=[], help="CELL/PIN that must stay at 1 through the shift")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--simulator", choices=["team", "icarus"], default="team")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "checks", "scan"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()

    try:
        return check(args)
    except (ChainError, NetlistError, OSError, ValueError) as error:
        print(f"scan: {error}")
        print("scan: FAIL")
        return 1


def check(args):
    if not args.flow_home:
        raise ChainError("FLOW_HOME is not set")
    for path in args.netlist + args.block + args.model:
        if not os.path.isfile(path):
            raise ChainError(f"missing {path}")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # NETLISTS AND PINS
    modules = read_netlists(args.netlist + args.block)
    if args.top not in modules:
        raise ChainError(f"no module {args.top} in {', '.join(args.netlist)}")
    directions = read_port_directions(kit_models(args.flow_home) + args.model)
    level = Level(modules, directions, args)
    top = modules[args.top]
    for port in (args.scan_in, args.scan_out, args.scan_mode, args.scan_enable, args.clock):
        if port not in top.ports:
            raise ChainError(f"{args.top} has no port {port}")
    inputs = top.port_bits(args.scan_in)
    if len(inputs) != args.chains or len(top.port_bits(args.scan_out)) != args.chains:
        raise ChainError(f"{args.top} has {len(inputs)} scan inputs, {args.chains} chains expected")

    # CHAINS
    chains = []
    for start in inputs:
        index = int(start.split("[")[1].rstrip("]")) if "[" in start else 0
        chain = level.trace(args.top, start, "")
        expected_end = f"{args.scan_out}[{index}]" if "[" in start else args.scan_out
        if chain.end != expected_end:
            raise ChainError(f"chain from {start} ends at {chain.end}")
        for instance, pin, inner in chain.blocks:
            block_number = re.search(r"(\d+)$", instance)
            expected_pin = f"{args.scan_in}[{index % args.block_chains}]"
            if block_number is None or int(block_number.group(1)) != index // args.block_chains or pin != expected_pin:
                raise ChainError(f"chain {index} runs through {instance}/{pin}")
        if not chain.flops:
            raise ChainError(f"chain {index} holds no flop")
        chain.index = index
        chain.latency = latency(chain.edges())
        chains.append(chain)

    on_chains = {name for chain in chains for name, edge in chain.flops}
    left_out = [name for name in level.scan_flops(args.top) if name not in on_chains]
    if left_out:
        raise ChainError(f"{len(left_out)} scan flops are on no chain, {left_out[0]} among them")

    print(f"scan: {args.top}, {len(chains)} chains, {len(on_chains)} flops")
    for chain in sorted(chains, key=lambda chain: chain.index):
        through = ", ".join(sorted({instance for instance, pin, inner in chain.blocks}))
        edges = chain.edges()
        print(f"  chain {chain.index:2d}: {len(chain.flops):5d} flops ({edges.count('fall')} on falling edges), "
              f"{chain.inversions % 2 and 'inverting' or 'not inverting'}, read after {chain.latency} cycles"
              + (f", through {through}" if through else ""))

    # SHIFT
    files, models, netlist_copy, testbench = write_files(args, level, build, chains)
    status, text, log = simulate(args, build, files, models, netlist_copy, testbench)
    for line in text.splitlines():
        if line.startswith(("ERROR", "chain ", "SCAN")) or "rror" in line:
            print("  " + line)
    passed = status == 0 and text.count("SCAN PASS") == 1 and "SCAN FAIL" not in text
    print(f"scan: {'pass' if passed else 'FAIL'} (simulation exit {status}, log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
