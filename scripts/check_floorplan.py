#!/usr/bin/env python3

import argparse
import re
import sys

# TARGETS
TOP_ASPECT = (2.7, 3.3)
CHANNEL_MAX_UM = 12.0
PLL_HALO_UM = 6.0
SLICE_UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.05
TOP_CHAINS = 36
SLICE_CHAINS = 4
SIGNAL_TOP_LAYER = {"wdec_top": "M7", "wdec_slice": "M6"}
POWER_LAYERS = {"wdec_top": {"M8", "M9"}, "wdec_slice": {"M5"}}

TOP_EDGES = {
    "west": [r"s_axis_.*", r"fabric_clk"],
    "north": [r"wt[4-7]_.*", r"psum_in\[\d+\]", r"mac_clk_north"],
    "south": [r"wt[0-3]_.*", r"psum_out\[\d+\]", r"mac_clk_south"],
    "east": [r"apb_.*", r"pll_ref_clk", r"rst_n", r"core_rst_n_out", r"scan_.*"],
}
SLICE_PIN_EDGES = {
    "north": [r"lnk_.*", r"clk", r"rst_n", r"stat_.*", r"scan_.*"],
    "south": [r"wt_.*"],
}

# Each fakeram has all its pins on one edge. The macros of the west half of
# the slice are mirrored (MY, DEF FN) and those of the east half are not
# (R0, DEF N), so that the pins face the logic in the middle.
MACRO_ORIENTATION = {"west": "FN", "east": "N"}


class ParseError(Exception):
    pass


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error}")
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "", text, flags=re.S)
        tokens = text.split()
        index = 0
        while index < len(tokens):
            if tokens[index] == "MACRO":
                index = read_macro(tokens, index + 1, macros)
            else:
                index += 1
    return macros


def read_macro(tokens, index, macros):
    name = tokens[index]
    macro = {"width": None, "height": None, "class": "", "pins": {}}
    macros[name] = macro
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == name:
            return index + 2
        if token == "SIZE":
            macro["width"] = float(tokens[index + 1])
            macro["height"] = float(tokens[index + 3])
            index += 4
        elif token == "CLASS":
            macro["class"] = tokens[index + 1]
            index += 2
        elif token == "PIN":
            index = read_pin(tokens, index + 1, macro)
        elif token == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        else:
            index += 1
    raise ParseError(f"LEF macro {name} has no END")


def read_pin(tokens, index, macro):
    name = tokens[index]
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    macro["pins"][name] = pin
    index += 1
    layer = None
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == name:
            return index + 2
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif token == "RECT":
            values = [float(value) for value in tokens[index + 1:index + 5]]
            pin["shapes"].append((layer, *values))
            index += 5
        else:
            index += 1
    raise ParseError(f"LEF pin {name} has no END")


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        raise ParseError(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {
        "design": design.group(1),
        "die": [int(value) / scale for value in die.groups()],
        "components": {},
        "pins": {},
        "nets": {},
        "blockages": [],
        "special_layers": {},
        "rows": [],
    }

    for fields in def_statements(text, "COMPONENTS"):
        name, master = fields[1], fields[2]
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for position, field in enumerate(fields):
            if field in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = field
                component["x"] = int(fields[position + 2]) / scale
                component["y"] = int(fields[position + 3]) / scale
                component["orient"] = fields[position + 5]
        layout["components"][name] = component

    for fields in def_statements(text, "PINS"):
        pin = {"direction": "", "layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for position, field in enumerate(fields):
            if field == "DIRECTION":
                pin["direction"] = fields[position + 1]
            elif field == "USE":
                pin["use"] = fields[position + 1]
            elif field == "LAYER" and pin["layer"] is None:
                pin["layer"] = fields[position + 1]
            elif field in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                pin["x"] = int(fields[position + 2]) / scale
                pin["y"] = int(fields[position + 3]) / scale
        layout["pins"][unescape(fields[1])] = pin

    for fields in def_statements(text, "NETS"):
        connections = []
        for position, field in enumerate(fields):
            if field == "(" and position + 3 < len(fields) and fields[position + 3] == ")":
                instance, pin = fields[position + 1], fields[position + 2]
                connections.append((instance, unescape(pin) if instance == "PIN" else pin))
        layout["nets"][fields[1]] = connections

    for fields in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" in fields and "RECT" in fields:
            start = fields.index("RECT")
            values = [int(fields[start + offset]) / scale for offset in (2, 3, 6, 7)]
            layout["blockages"].append(values)

    for fields in def_statements(text, "SPECIALNETS"):
        layers = {field for field in fields if re.fullmatch(r"M\d+|Pad", field)}
        layout["special_layers"][fields[1]] = layers

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    return layout


def unescape(name):
    return name.replace("\\", "")


# CONFIG

def read_config(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise ParseError(f"cannot read config {path}: {error}")
    settings = {}
    for match in re.finditer(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", text, re.M):
        settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY

def box(component, macro):
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(x, y, die, slack=0.5):
    left, bottom, right, top = die
    if abs(x - left) <= slack:
        return "west"
    if abs(x - right) <= slack:
        return "east"
    if abs(y - bottom) <= slack:
        return "south"
    if abs(y - top) <= slack:
        return "north"
    return "inside"


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failed = False

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed = True


# SCAN CHAINS
# A chain is traced from scan_in[i] along the nets: through buffers and
# inverters, through the AND gate that forces the port in functional mode,
# from a scan flop's SI to its output, and through a slice from its scan_in[k]
# to its scan_out[k], until scan_out[i] is reached.

def trace_chains(layout, macros, count):
    pin_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    chains = {}
    for index in range(count):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        end = pin_net.get(("PIN", f"scan_out[{index}]"))
        if start is None or end is None:
            chains[index] = {"error": "scan port missing or unconnected"}
            continue
        chains[index] = follow_chain(layout, macros, pin_net, start, end)
    return chains


def output_pins(macro):
    return [name for name, pin in macro["pins"].items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]


def follow_chain(layout, macros, pin_net, net, end_net):
    flops, slices, visited = [], [], set()
    while net != end_net:
        if net in visited:
            return {"error": f"loop at net {net}"}
        visited.add(net)
        terminals = next_terminals(layout, macros, pin_net, net, end_net)
        if len(terminals) != 1:
            return {"error": f"{len(terminals)} ways on from net {net}"}
        kind, instance, outputs = terminals[0]
        if kind == "end":
            break
        nets = [pin_net[(instance, output)] for output in outputs if (instance, output) in pin_net]
        if len(nets) != 1:
            return {"error": f"{instance} has {len(nets)} connected outputs"}
        if kind == "flop":
            flops.append(instance)
        else:
            slices.append((instance, outputs[0]))
        net = nets[0]
    return {"flops": flops, "slices": slices}


# The next scan input seen from a net, searched through buffers, inverters
# and the end gate. Functional loads of a flop's output lead nowhere and drop out.
def next_terminals(layout, macros, pin_net, net, end_net, depth=100):
    terminals, frontier, seen = [], [net], {net}
    for _ in range(depth):
        following = []
        for current in frontier:
            if current == end_net:
                terminals.append(("end", None, []))
                continue
            for instance, pin in layout["nets"].get(current, []):
                component = layout["components"].get(instance)
                macro = macros.get(component["master"]) if component else None
                if macro is None or macro["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                master = component["master"]
                if pin == "SI":
                    terminals.append(("flop", instance, output_pins(macro)))
                elif master == "wdec_slice" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    terminals.append(("slice", instance, [pin.replace("scan_in", "scan_out")]))
                elif re.match(r"(BUF|INV|CKINV|HB)", master) or (re.match(r"AND2", master) and pin == "B"):
                    for output in output_pins(macro):
                        onward = pin_net.get((instance, output))
                        if onward and onward not in seen:
                            seen.add(onward)
                            following.append(onward)
        frontier = following
    return terminals


# TOP

def check_top(layout, macros, settings, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check("outline", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                 f"{width:.3f} x {height:.3f} um, aspect {aspect:.2f} (target 3 +- 0.3)")

    slice_macro = macros.get("wdec_slice")
    pll_macro = macros.get("npu_pll")
    if slice_macro is None or pll_macro is None:
        raise ParseError("the LEF files hold no wdec_slice or npu_pll")
    slices = {}
    for number in range(8):
        component = layout["components"].get(f"u_slice_{number}")
        if component is None or component["master"] != "wdec_slice" or component["x"] is None:
            report.check("slices", False, f"u_slice_{number} is missing or unplaced")
            return
        slices[number] = component
    fixed = all(component["status"] in ("FIXED", "FIRM") for component in slices.values())
    report.check("slices fixed", fixed, "u_slice_0..7 are FIXED" if fixed else "a slice is not FIXED")

    south = [slices[number] for number in range(4)]
    north = [slices[number] for number in range(4, 8)]
    rows_ok = (all(component["orient"] == "N" for component in south)
               and all(component["orient"] == "FS" for component in north)
               and len({component["y"] for component in south}) == 1
               and len({component["y"] for component in north}) == 1
               and north[0]["y"] > south[0]["y"])
    report.check("slice rows", rows_ok,
                 "u_slice_0..3 in the south row R0, u_slice_4..7 in the north row MX: "
                 + ", ".join(f"{number} {slices[number]['orient']} y {slices[number]['y']:.3f}" for number in range(8)))

    gaps = []
    order_ok = True
    for row in (south, north):
        boxes = [box(component, slice_macro) for component in row]
        for left, right in zip(boxes, boxes[1:]):
            gaps.append(right[0] - left[2])
            order_ok = order_ok and right[0] > left[0]
    columns_ok = all(abs(south[column]["x"] - north[column]["x"]) < 0.001 for column in range(4))
    report.check("channels", order_ok and columns_ok and all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
                 f"gaps {min(gaps):.3f} to {max(gaps):.3f} um (at most {CHANNEL_MAX_UM}), west to east, columns aligned {columns_ok}")

    pll = layout["components"].get("u_pll")
    if pll is None or pll["master"] != "npu_pll" or pll["x"] is None:
        report.check("pll", False, "u_pll (npu_pll) is missing or unplaced")
        return
    pll_box = box(pll, pll_macro)
    spine_bottom = box(south[0], slice_macro)[3]
    spine_top = north[0]["y"]
    east_column = box(south[3], slice_macro)
    in_spine = spine_bottom <= pll_box[1] and pll_box[3] <= spine_top
    at_east = pll_box[0] >= east_column[0] and pll_box[2] <= die[2]
    report.check("pll place", in_spine and at_east and pll["status"] in ("FIXED", "FIRM"),
                 f"u_pll at ({pll['x']:.3f} {pll['y']:.3f}), spine {spine_bottom:.3f} to {spine_top:.3f}, east column from {east_column[0]:.3f}")

    halo = (pll_box[0] - PLL_HALO_UM, pll_box[1] - PLL_HALO_UM, pll_box[2] + PLL_HALO_UM, pll_box[3] + PLL_HALO_UM)
    covered = any(blockage[0] <= halo[0] + 0.001 and blockage[1] <= halo[1] + 0.001
                  and blockage[2] >= halo[2] - 0.001 and blockage[3] >= halo[3] - 0.001
                  for blockage in layout["blockages"])
    intruders = []
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if name == "u_pll" or component["x"] is None or macro is None:
            continue
        if macro["class"] != "BLOCK" and overlaps(box(component, macro), halo):
            intruders.append(name)
    report.check("pll halo", covered and not intruders,
                 f"blockage over the {PLL_HALO_UM} um halo {covered}, cells in it {len(intruders)}"
                 + (f" (first {intruders[0]})" if intruders else ""))

    wrong, unplanned, unplaced = [], [], []
    signal_pins = [name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for patterns in TOP_EDGES.values():
        for pattern in patterns:
            if not any(re.fullmatch(pattern, name) for name in signal_pins):
                unplaced.append(f"no port {pattern}")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = [edge for edge, patterns in TOP_EDGES.items() if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if len(edges) != 1:
            unplanned.append(name)
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if pin_edge(pin["x"], pin["y"], die) != edges[0]:
            wrong.append(f"{name} on {pin_edge(pin['x'], pin['y'], die)}")
    report.check("pin edges", not (wrong or unplanned or unplaced),
                 f"{len(layout['pins'])} pins, {len(wrong)} on a wrong edge, {len(unplanned)} not in the plan, {len(unplaced)} unplaced"
                 + (f" (first {(wrong + unplanned + unplaced)[0]})" if wrong or unplanned or unplaced else ""))

    check_slice_pins(slice_macro, report)
    check_layers(layout, settings, report)

    chains = trace_chains(layout, macros, TOP_CHAINS)
    broken = {index: chain["error"] for index, chain in chains.items() if "error" in chain}
    misrouted = []
    for index, chain in chains.items():
        if "error" in chain:
            continue
        expected = [(f"u_slice_{index // 4}", f"scan_out[{index % 4}]")] if index < 32 else []
        if chain["slices"] != expected:
            misrouted.append(index)
    top_flops = sum(len(chain.get("flops", [])) for index, chain in chains.items() if index >= 32)
    report.check("scan chains", not broken and not misrouted,
                 f"{TOP_CHAINS - len(broken)} of {TOP_CHAINS} traced, chain 4n+k through u_slice_n pin k, "
                 f"{top_flops} top flops on chains 32 to 35"
                 + (f"; chain {min(broken)}: {broken[min(broken)]}" if broken else "")
                 + (f"; chain {misrouted[0]} takes the wrong slice" if misrouted else ""))
    check_chain_flops(layout, macros, chains, report)


def check_slice_pins(slice_macro, report):
    wrong = []
    bases = {re.sub(r"\[\d+\]$", "", name) for name in slice_macro["pins"]}
    for patterns in SLICE_PIN_EDGES.values():
        for pattern in patterns:
            if not any(re.fullmatch(pattern, base) for base in bases):
                wrong.append(f"no pin {pattern}")
    for name, pin in slice_macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edges = [edge for edge, patterns in SLICE_PIN_EDGES.items() if any(re.fullmatch(pattern, base) for pattern in patterns)]
        shapes = pin["shapes"]
        if len(edges) != 1 or not shapes:
            wrong.append(name)
            continue
        centre_y = (shapes[0][2] + shapes[0][4]) / 2
        edge = "north" if centre_y > slice_macro["height"] / 2 else "south"
        touches = any(abs(shape[4] - slice_macro["height"]) < 0.01 if edge == "north" else abs(shape[2]) < 0.01 for shape in shapes)
        if edge != edges[0] or not touches:
            wrong.append(name)
    report.check("slice pins", not wrong,
                 f"link, clock, reset, status and scan pins on the north edge, weight pins on the south edge, "
                 f"{len(wrong)} misplaced" + (f" (first {wrong[0]})" if wrong else ""))


def check_layers(layout, settings, report):
    design = layout["design"]
    top_layer = SIGNAL_TOP_LAYER[design]
    configured = settings.get("MAX_ROUTING_LAYER")
    high_pins = [name for name, pin in layout["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > layer_number(top_layer)]
    report.check("signal layers", configured == top_layer and not high_pins,
                 f"MAX_ROUTING_LAYER {configured} (target {top_layer}), {len(high_pins)} signal pins above it")
    supply_layers = set()
    for net, layers in layout["special_layers"].items():
        supply_layers |= layers
    highest = max((layer_number(layer) or 0) for layer in supply_layers) if supply_layers else 0
    wanted = POWER_LAYERS[design]
    passed = wanted <= supply_layers and highest == max(layer_number(layer) for layer in wanted)
    report.check("power layers", passed,
                 f"supply wires on {', '.join(sorted(supply_layers, key=lambda layer: layer_number(layer) or 0))}, "
                 f"target top layers {', '.join(sorted(wanted))}")


def check_chain_flops(layout, macros, chains, report):
    asynchronous, last_first_stage = [], []
    for index, chain in chains.items():
        for flop in chain.get("flops", []):
            pins = macros[layout["components"][flop]["master"]]["pins"]
            if "RESETN" in pins or "SETN" in pins:
                asynchronous.append(flop)
        if chain.get("flops") and "first_stage" in chain["flops"][-1]:
            last_first_stage.append(index)
    report.check("chain flops", not asynchronous and not last_first_stage,
                 f"{len(asynchronous)} asynchronous flops on chains, {len(last_first_stage)} chains end on a synchronizer's first stage")


# SLICE

def check_slice(layout, macros, settings, report):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if not layout["rows"]:
        raise ParseError("the slice DEF has no rows")
    left = min(row[0] for row in layout["rows"])
    right = max(row[2] for row in layout["rows"])
    bottom = min(row[1] for row in layout["rows"])
    top = max(row[1] for row in layout["rows"]) + 0.27
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ParseError(f"no LEF for {component['master']}")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        used += macro["width"] * macro["height"]
    utilization = used / core_area
    report.check("utilization", abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * utilization:.1f}% of the core (target {100 * SLICE_UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    report.check("outline", 1.9 <= width / height <= 2.1, f"{width:.3f} x {height:.3f} um, aspect {width / height:.2f} (target 2)")

    rams = {name: component for name, component in layout["components"].items() if component["master"].startswith("fakeram")}
    wrong = []
    for name, component in rams.items():
        centre = (box(component, macros[component["master"]])[0] + box(component, macros[component["master"]])[2]) / 2
        half = "west" if centre < (die[0] + die[2]) / 2 else "east"
        if component["orient"] != MACRO_ORIENTATION[half]:
            wrong.append(f"{name} {component['orient']} in the {half} half")
    report.check("macro orientation", len(rams) == 6 and not wrong,
                 f"{len(rams)} fakerams, pins towards the middle: west half FN (MY), east half N (R0), {len(wrong)} wrong"
                 + (f" (first {wrong[0]})" if wrong else ""))

    wrong = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edges = [edge for edge, patterns in SLICE_PIN_EDGES.items() if any(re.fullmatch(pattern, base) for pattern in patterns)]
        if len(edges) != 1 or pin["x"] is None or pin_edge(pin["x"], pin["y"], die) != edges[0]:
            wrong.append(name)
    report.check("pin edges", not wrong, f"{len(layout['pins'])} pins, {len(wrong)} on a wrong edge"
                 + (f" (first {wrong[0]})" if wrong else ""))

    check_layers(layout, settings, report)
    chains = trace_chains(layout, macros, SLICE_CHAINS)
    broken = {index: chain["error"] for index, chain in chains.items() if "error" in chain}
    lengths = [len(chain["flops"]) for chain in chains.values() if "flops" in chain]
    report.check("scan chains", not broken,
                 f"{SLICE_CHAINS - len(broken)} of {SLICE_CHAINS} traced, lengths {lengths}"
                 + (f"; chain {min(broken)}: {broken[min(broken)]}" if broken else ""))
    check_chain_flops(layout, macros, chains, report)


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed DEF of wdec_top or wdec_slice against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(arguments.lef)
        layout = read_def(arguments.def_path)
        settings = read_config(arguments.config)
        if layout["design"] == "wdec_top":
            check_top(layout, macros, settings, report)
        elif layout["design"] == "wdec_slice":
            check_slice(layout, macros, settings, report)
        else:
            raise ParseError(f"design {layout['design']} is neither wdec_top nor wdec_slice")
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
