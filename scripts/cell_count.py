#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import ParseError  # noqa: E402
from check_pll import Liberty, read_text  # noqa: E402
from layout_read import LayoutError, read_def, read_lef  # noqa: E402

ROWS = [
    ("logic", "logic"),
    ("flip-flops", "flip-flops"),
    ("latches", "latches"),
    ("clock gates", "clock gates"),
    ("clock tree", "clock tree buffers and inverters"),
    ("repair buffers", "repair buffers"),
    ("repair gates", "repair gates"),
    ("other added", "other added cells"),
    ("tie", "tie cells"),
    ("macros", "macros"),
    ("filler", "filler"),
    ("tap", "tap"),
    ("decap", "decap"),
    ("edge", "edge"),
]
SYNTHESIS_ROWS = {"logic", "flip-flops", "latches", "clock gates", "tie", "macros"}

# NAMES OF THE LAYOUT STEPS
# The tree builder's own names, then those that the flow's clock scripts give
# with insert_buffer -buffer_name.
CLOCK_TREE_PREFIXES = ["clkbuf_", "clkload"]
REPAIR_BUFFERS = re.compile(r"(rebuffer|split|hold|input|output|wire|max_length|place|load_slew|shift_hold_eco|clone)\d+")
REPAIR_GATES = re.compile(r"remap\d+")
# The kit's tap script places its end caps with the tap cell, under the
# tapcell command's own end-cap prefix.
EDGE_PREFIX = "PHY_EDGE_"


def clock_script_prefixes(paths):
    prefixes = []
    for path in paths:
        for match in re.finditer(r"-buffer_name\s+([A-Za-z_]\w*)", read_text(path)):
            prefixes.append(match.group(1))
    return sorted(set(prefixes))


# SEQUENTIAL CELLS FROM LIBERTY

class Timing:
    def __init__(self, paths):
        self.libraries = [Liberty(path) for path in paths]
        self.kinds = {}

    def kind(self, master):
        if master not in self.kinds:
            library = next((library for library in self.libraries if master in library.cells), None)
            if library is None:
                raise ParseError(f"no Liberty file holds {master}")
            text = library.cell_text(master)
            if re.search(r"\bclock_gating_integrated_cell\s*:", text):
                self.kinds[master] = "clock gates"
            elif re.search(r"\b(ff|ff_bank)\s*\(", text):
                self.kinds[master] = "flip-flops"
            elif re.search(r"\b(latch|latch_bank)\s*\(", text):
                self.kinds[master] = "latches"
            elif re.search(r"\bstatetable\s*\(", text):
                raise ParseError(f"{master} is sequential by a state table, which is not classed")
            else:
                self.kinds[master] = None
        return self.kinds[master]


# NETLIST

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "tri", "parameter", "localparam", "always", "initial", "generate", "endgenerate", "function", "task"}


def read_netlist(path, design):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {match.group(1): match for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)", text, re.M)}
    if design not in modules:
        raise ParseError(f"{path} has no module {design}")
    start = text.find(";", modules[design].end()) + 1
    end = text.find("endmodule", start)
    if end < 0:
        raise ParseError(f"{path}: module {design} has no endmodule")
    body = text[start:end]
    if re.search(r"^\s*[A-Za-z_\\]\S*\s*#\s*\(", body, re.M):
        raise ParseError(f"{path}: parameterized instances are not read")
    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match is None:
            words = statement.split()
            if words and words[0] not in VERILOG_KEYWORDS:
                raise ParseError(f"{path}: cannot read '{' '.join(words[:4])}'")
            continue
        if match.group(1) in VERILOG_KEYWORDS:
            continue
        if match.group(1) in modules:
            raise ParseError(f"{path}: {match.group(2)} is an instance of the module {match.group(1)}; "
                             "a hierarchical netlist is not read")
        instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if not instances:
        raise ParseError(f"{path}: module {design} has no instances")
    return instances


# CLASSES

def classify(name, master, macros, timing, clock_prefixes, synthesized=None):
    macro = macros.get(master)
    if macro is None:
        raise ParseError(f"no LEF gives the master {master} of {name}")
    words = macro["class"].split()
    if words[0] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macros"
    if words[0] == "ENDCAP" or ("WELLTAP" in words and name.startswith(EDGE_PREFIX)):
        return "edge"
    if "WELLTAP" in words:
        return "tap"
    if "SPACER" in words:
        return "decap" if "DECAP" in master.upper() else "filler"
    if "TIEHIGH" in words or "TIELOW" in words:
        return "tie"
    kind = timing.kind(master)
    if kind:
        return kind
    if any(name.startswith(prefix) for prefix in clock_prefixes):
        return "clock tree"
    if REPAIR_BUFFERS.fullmatch(name):
        return "repair buffers"
    if REPAIR_GATES.fullmatch(name):
        return "repair gates"
    if synthesized is None or name in synthesized:
        return "logic"
    return "other added"


def count_level(def_path, netlist_path, macros, timing, clock_prefixes):
    layout = read_def(def_path)
    design = layout["design"]
    netlist = read_netlist(netlist_path, design)
    synthesized = {name for name, master in netlist}
    placed, added = {}, {}
    for raw, master in layout["components"]:
        name = raw.replace("\\", "")
        row = classify(name, master, macros, timing, clock_prefixes, synthesized)
        placed[row] = placed.get(row, 0) + 1
        if row == "other added":
            prefix = re.sub(r"[\d_]+$", "", re.sub(r"\d+.*$", "", name)) or name
            added[prefix] = added.get(prefix, 0) + 1
    synthesis = {}
    for name, master in netlist:
        row = classify(name, master, macros, timing, clock_prefixes)
        synthesis[row] = synthesis.get(row, 0) + 1
    if not layout["components"]:
        raise ParseError(f"{def_path} has no components")
    masters = {}
    for raw, master in layout["components"]:
        masters[master] = masters.get(master, 0) + 1
    return {"design": design, "placed": placed, "synthesis": synthesis, "added": added, "masters": masters,
            "components": len(layout["components"]), "instances": len(netlist)}


def table(title, placed, synthesis):
    lines = [title, f"  {'class':<34}{'placed':>10}{'synthesized':>13}"]
    for key, label in ROWS:
        synthesized = f"{synthesis.get(key, 0)}" if key in SYNTHESIS_ROWS else "-"
        lines.append(f"  {label:<34}{placed.get(key, 0):>10}{synthesized:>13}")
    lines.append(f"  {'total':<34}{sum(placed.values()):>10}{sum(synthesis.values()):>13}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of each level by class, as placed after routing and as synthesized.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "NETLIST"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock-scripts", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        macros, sites = read_lef(arguments.lef)
        timing = Timing(arguments.lib)
        clock_prefixes = CLOCK_TREE_PREFIXES + clock_script_prefixes(arguments.clock_scripts)
        levels = [count_level(def_path, netlist, macros, timing, clock_prefixes) for def_path, netlist in arguments.level]
    except (ParseError, LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"clock tree names: {', '.join(prefix + '*' for prefix in clock_prefixes)}")
    for level in levels:
        print(table(f"{level['design']}: {level['components']} components placed, {level['instances']} instances synthesized",
                    level["placed"], level["synthesis"]))
        if level["added"]:
            print("  other added cells: " + ", ".join(f"{prefix}* {count}" for prefix, count in
                                                       sorted(level["added"].items(), key=lambda item: -item[1])))

    designs = {level["design"]: level for level in levels}
    for top in levels:
        blocks = {design: top["masters"][design] for design in designs if design in top["masters"]}
        if not blocks:
            continue
        placed, synthesis = dict(top["placed"]), dict(top["synthesis"])
        for design, count in blocks.items():
            for key in set(placed) | set(designs[design]["placed"]):
                placed[key] = placed.get(key, 0) + count * designs[design]["placed"].get(key, 0)
            for key in set(synthesis) | set(designs[design]["synthesis"]):
                synthesis[key] = synthesis.get(key, 0) + count * designs[design]["synthesis"].get(key, 0)
            placed["macros"] -= count
            synthesis["macros"] -= count
        print(table(f"{top['design']} with " + ", ".join(f"{count} x {design}" for design, count in blocks.items())
                    + " (the blocks' own cells in place of their macros)", placed, synthesis))
    return 0


if __name__ == "__main__":
    sys.exit(main())
