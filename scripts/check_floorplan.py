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
    macro = {"width": None, "height": None, "class": "", "subclass": "", "pins": {}}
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
            macro["subclass"] = tokens[index + 2] if tokens[index + 2] != ";" else ""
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
        "text": text,
        "scale": scale,
        "routed": has_routing(text),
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
            if field == "+":
                break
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


def has_routing(text):
    header = re.search(r"^NETS \d+ ;", text, re.M)
    if header is None:
        return False
    end = text.find("\nEND NETS", header.end())
    return re.compile(r"^\s*\+ (?:ROUTED|FIXED|COVER) ", re.M).search(text, header.end(), end) is not None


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

    check_pll_halo(layout, macros, pll_box, report)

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


def pll_halo(pll_box):
    return (pll_box[0] - PLL_HALO_UM, pll_box[1] - PLL_HALO_UM, pll_box[2] + PLL_HALO_UM, pll_box[3] + PLL_HALO_UM)


def check_pll_halo(layout, macros, pll_box, report):
    halo = pll_halo(pll_box)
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


# TECHNOLOGY
# Routing layers with their default widths, and the fixed vias of the
# technology LEF. Macros, via rules, sites and rules are read elsewhere.

def read_tech(paths):
    tech = {"layers": {}, "vias": {}}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error}")
        text = re.sub(r"#[^\n]*", "", text)
        text = re.sub(r'"[^"]*"', '""', text)
        tokens = text.split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER" and index + 1 < len(tokens):
                index = read_tech_layer(tokens, index + 1, tech["layers"])
            elif token == "VIA" and index + 1 < len(tokens):
                index = read_tech_via(tokens, index + 1, tech["vias"], path)
            elif token in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                index = skip_block(tokens, index)
            else:
                index += 1
    return tech


def block_end(tokens, index, name):
    while index + 1 < len(tokens):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
        index += 1
    raise ParseError(f"LEF block {name} has no END")


def skip_block(tokens, index):
    if tokens[index] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
        return block_end(tokens, index + 1, tokens[index]) + 2
    return block_end(tokens, index + 2, tokens[index + 1]) + 2


def read_tech_layer(tokens, index, layers):
    name = tokens[index]
    end = block_end(tokens, index + 1, name)
    layer = {"type": None, "width": None}
    for position in range(index + 1, end):
        if tokens[position] == "TYPE" and layer["type"] is None:
            layer["type"] = tokens[position + 1]
        elif tokens[position] == "WIDTH" and layer["width"] is None and tokens[position + 2] == ";":
            layer["width"] = float(tokens[position + 1])
    layers[name] = layer
    return end + 2


def read_tech_via(tokens, index, vias, path):
    name = tokens[index]
    end = block_end(tokens, index + 1, name)
    shapes, layer, position = [], None, index + 1
    while position < end:
        token = tokens[position]
        if token == "LAYER":
            layer = tokens[position + 1]
            position += 2
        elif token == "RECT":
            if tokens[position + 1] == "MASK":
                position += 2
            values = [float(value) for value in tokens[position + 1:position + 5]]
            shapes.append((layer, min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3])))
            position += 5
        elif token == "POLYGON":
            stop = tokens.index(";", position)
            values = [float(value) for value in tokens[position + 1:stop] if value != "MASK"]
            shapes.append((layer, min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            position = stop
        elif token == "VIARULE":
            raise ParseError(f"{path}: via {name} is given by rule parameters, which are not read")
        else:
            position += 1
    vias[name] = shapes
    return end + 2


# WIRING
# Shapes of the special and regular wiring, in microns. A special wire ends
# at its points, a regular wire half its width beyond them, unless a point
# gives its own extension. A polygon counts as its bounding box.

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turned_rect(rect, orient):
    first = turn(rect[0], rect[1], orient)
    second = turn(rect[2], rect[3], orient)
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def section_statements(text, section):
    header = re.search(rf"^{section} (\d+) ;[ \t]*\n", text, re.M)
    if header is None:
        return
    end = text.find(f"\nEND {section}", header.end())
    if end < 0:
        raise ParseError(f"DEF {section} has no END")
    position, count = header.end(), 0
    terminator = re.compile(r";[ \t]*\n")
    while True:
        match = terminator.search(text, position, end + 1)
        if match is None:
            break
        fields = text[position:match.start()].split()
        position = match.end()
        if fields[:1] != ["-"] or len(fields) < 2:
            raise ParseError(f"DEF {section}: cannot read '{' '.join(fields[:6])}'")
        count += 1
        yield fields
    if text[position:end].strip():
        raise ParseError(f"DEF {section}: cannot read '{text[position:end].split()[:6]}'")
    if count != int(header.group(1)):
        raise ParseError(f"DEF {section} declares {header.group(1)} items and holds {count}")


def def_number(token, scale):
    try:
        return int(token) / scale
    except ValueError:
        try:
            return float(token) / scale
        except ValueError:
            raise ParseError(f"'{token}' is no number")


def def_vias(text, scale):
    vias = {}
    for fields in section_statements(text, "VIAS"):
        name, shapes = fields[1], []
        values = {}
        index = 2
        while index < len(fields):
            if fields[index] != "+":
                raise ParseError(f"DEF via {name}: cannot read '{fields[index]}'")
            keyword = fields[index + 1]
            if keyword in ("RECT", "POLYGON"):
                layer = fields[index + 2]
                index += 3
                if fields[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < len(fields) and fields[index] == "(":
                    points.append((def_number(fields[index + 1], scale), def_number(fields[index + 2], scale)))
                    index += 4
                shapes.append((layer, min(point[0] for point in points), min(point[1] for point in points),
                               max(point[0] for point in points), max(point[1] for point in points)))
            else:
                stop = index + 2
                while stop < len(fields) and fields[stop] != "+":
                    stop += 1
                values[keyword] = fields[index + 2:stop]
                index = stop
        if "VIARULE" in values:
            shapes = generated_via(name, values, scale)
        if not shapes:
            raise ParseError(f"DEF via {name} has no shapes")
        vias[name] = shapes
    return vias


def generated_via(name, values, scale):
    try:
        cut_width, cut_height = (def_number(value, scale) for value in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (def_number(value, scale) for value in values["CUTSPACING"])
        enclosures = [def_number(value, scale) for value in values["ENCLOSURE"]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin = [def_number(value, scale) for value in values.get("ORIGIN", ["0", "0"])]
        offsets = [def_number(value, scale) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise ParseError(f"DEF via {name}: incomplete via rule parameters ({error})")
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    shapes = [(cut, origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)]
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, enclosures[0], enclosures[1], offsets[0], offsets[1]),
                                                          (top, enclosures[2], enclosures[3], offsets[2], offsets[3])):
        centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
        shapes.append((layer, centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                       centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
    return shapes


def def_rules(text, scale):
    rules = {}
    for fields in section_statements(text, "NONDEFAULTRULES"):
        widths = {}
        for index, field in enumerate(fields):
            if field == "LAYER" and index + 3 < len(fields) and fields[index + 2] == "WIDTH":
                widths[fields[index + 1]] = def_number(fields[index + 3], scale)
        rules[fields[1]] = widths
    return rules


def read_wiring(layout, tech, sections=("SPECIALNETS", "NETS"), nets=None):
    """Yields (net, kind, shapes, special) for every wire, rectangle and via of the given sections."""
    text, scale = layout["text"], layout["scale"]
    vias = dict(tech["vias"])
    vias.update(def_vias(text, scale))
    rules = def_rules(text, scale)
    for section in sections:
        special = section == "SPECIALNETS"
        for fields in section_statements(text, section):
            if nets is None or unescape(fields[1]) in nets:
                yield from statement_wiring(fields, special, scale, tech, vias, rules)


class Path:
    def __init__(self, net, layer, width, extension):
        self.net, self.layer, self.width, self.extension = net, layer, width, extension
        self.point = None


def statement_wiring(fields, special, scale, tech, vias, rules):
    net = unescape(fields[1])
    rule = None
    if "NONDEFAULTRULE" in fields:
        rule_name = fields[fields.index("NONDEFAULTRULE") + 1]
        if rule_name not in rules:
            raise ParseError(f"net {net} takes the rule {rule_name}, which the DEF does not define")
        rule = rules[rule_name]
    path = None
    index, count = 2, len(fields)
    while index < count:
        token = fields[index]
        if token == "+":
            keyword = fields[index + 1] if index + 1 < count else ""
            if keyword in PATH_STARTS or keyword == "SHIELD":
                index += 3 if keyword == "SHIELD" else 2
                path, index = start_path(fields, index, net, special, scale, tech, rule)
            elif path is not None and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif keyword in ("RECT", "POLYGON"):
                path = None
                layer = fields[index + 2]
                index += 3
                if fields[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < count and fields[index] == "(":
                    points.append((def_number(fields[index + 1], scale), def_number(fields[index + 2], scale)))
                    index += 4
                if not points:
                    raise ParseError(f"net {net}: a {keyword} on {layer} has no points")
                yield net, "rect", [(layer, min(point[0] for point in points), min(point[1] for point in points),
                                     max(point[0] for point in points), max(point[1] for point in points))], special
            elif keyword == "VIA" and special:
                path = None
                name = fields[index + 2]
                index += 3
                orient = "N"
                if index < count and fields[index] in ORIENTATIONS:
                    orient = fields[index]
                    index += 1
                while index < count and fields[index] == "(":
                    x, y = def_number(fields[index + 1], scale), def_number(fields[index + 2], scale)
                    yield net, "via", placed_via(vias, name, orient, x, y, net), special
                    index += 4
            else:
                path = None
                index += 2
            continue
        if path is None:
            index += 1
            continue
        if token == "NEW":
            path, index = start_path(fields, index + 1, net, special, scale, tech, rule)
        elif token == "(":
            index, point = read_point(fields, index, path, scale)
            if path.point is not None:
                yield net, "wire", [segment(path, path.point, point)], special
            path.point = point
        elif token == "VIRTUAL":
            index, point = read_point(fields, index + 1, path, scale)
            path.point = point
        elif token == "RECT":
            if path.point is None or fields[index + 1] != "(":
                raise ParseError(f"net {net}: a RECT with no point before it")
            x, y = path.point[0], path.point[1]
            deltas = [def_number(value, scale) for value in fields[index + 2:index + 6]]
            yield net, "rect", [(path.layer, x + min(deltas[0], deltas[2]), y + min(deltas[1], deltas[3]),
                                 x + max(deltas[0], deltas[2]), y + max(deltas[1], deltas[3]))], special
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            path.width = tech["layers"][path.layer]["width"]
            if not special:
                path.extension = path.width / 2
            index += 1
        elif token in vias:
            if path.point is None:
                raise ParseError(f"net {net}: via {token} with no point before it")
            index += 1
            orient = "N"
            if index < count and fields[index] in ORIENTATIONS:
                orient = fields[index]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if index < count and fields[index] == "DO":
                columns, rows = int(fields[index + 1]), int(fields[index + 3])
                step_x, step_y = def_number(fields[index + 5], scale), def_number(fields[index + 6], scale)
                index += 7
            for column in range(columns):
                for row in range(rows):
                    yield net, "via", placed_via(vias, token, orient, path.point[0] + column * step_x,
                                                 path.point[1] + row * step_y, net), special
            metals = [shape[0] for shape in vias[token]
                      if tech["layers"].get(shape[0], {}).get("type") == "ROUTING" and shape[0] != path.layer]
            if metals:
                path.layer = metals[0]
        else:
            raise ParseError(f"net {net}: cannot read '{token}' in its wiring")


def start_path(fields, index, net, special, scale, tech, rule):
    layer = fields[index] if index < len(fields) else ""
    if layer not in tech["layers"]:
        raise ParseError(f"net {net}: wiring on layer '{layer}', which no technology LEF defines")
    index += 1
    if special:
        if index >= len(fields):
            raise ParseError(f"net {net}: special wiring on {layer} has no width")
        width = def_number(fields[index], scale)
        return Path(net, layer, width, 0.0), index + 1
    width = (rule or {}).get(layer, tech["layers"][layer]["width"])
    if width is None:
        raise ParseError(f"layer {layer} has no default width")
    return Path(net, layer, width, width / 2), index


def read_point(fields, index, path, scale):
    if fields[index] != "(":
        raise ParseError(f"net {path.net}: a point was expected, not '{fields[index]}'")
    x = path.point[0] if fields[index + 1] == "*" else def_number(fields[index + 1], scale)
    y = path.point[1] if fields[index + 2] == "*" else def_number(fields[index + 2], scale)
    if fields[index + 3] == ")":
        return index + 4, (x, y, path.extension)
    if fields[index + 4] != ")":
        raise ParseError(f"net {path.net}: cannot read the point at '{' '.join(fields[index:index + 5])}'")
    return index + 5, (x, y, def_number(fields[index + 3], scale))


def segment(path, start, end):
    half = path.width / 2
    if start[:2] == end[:2]:
        reach = max(half, start[2], end[2])
        return (path.layer, start[0] - reach, start[1] - reach, start[0] + reach, start[1] + reach)
    if start[1] == end[1]:
        low, high = sorted((start, end))
        return (path.layer, low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half)
    if start[0] == end[0]:
        low, high = sorted((start, end), key=lambda point: point[1])
        return (path.layer, low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2])
    raise ParseError(f"net {path.net}: a diagonal wire on {path.layer}")


def placed_via(vias, name, orient, x, y, net):
    if name not in vias:
        raise ParseError(f"net {net}: via {name} is defined neither in the DEF nor in a LEF")
    shapes = []
    for layer, *rect in vias[name]:
        left, bottom, right, top = turned_rect(rect, orient)
        shapes.append((layer, x + left, y + bottom, x + right, y + top))
    return shapes


# ROUTED TOP
# After routing, nothing but the PLL's own supply connections on M8 and
# above may lie over the PLL, and no cell of any kind within its halo. A
# signal wire of a PLL pin may end on the pin's own shape, which lies inside
# the outline, and only there.

PLL_INSTANCE = "u_pll"
PLL_MASTER = "npu_pll"
PLL_CLEAR_BELOW = 8


def instance_rect(component, macro, rect):
    width, height = macro["width"], macro["height"]
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[component["orient"]])
    return (component["x"] + min(corners[0][0], corners[1][0]), component["y"] + min(corners[0][1], corners[1][1]),
            component["x"] + max(corners[0][0], corners[1][0]), component["y"] + max(corners[0][1], corners[1][1]))


def pll_component(layout, macros):
    component = layout["components"].get(PLL_INSTANCE)
    if component is None or component["master"] != PLL_MASTER or component["x"] is None:
        raise ParseError(f"{PLL_INSTANCE} ({PLL_MASTER}) is missing or unplaced")
    macro = macros.get(PLL_MASTER)
    if macro is None or macro["width"] is None:
        raise ParseError(f"no LEF gives {PLL_MASTER} with its size")
    return component, macro


def cell_kind(macro):
    if macro["class"] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macro"
    if macro["class"] == "ENDCAP" or macro["subclass"] == "ENDCAP":
        return "edge"
    if macro["subclass"] == "WELLTAP":
        return "tap"
    if macro["subclass"] == "SPACER":
        return "filler"
    return "standard"


def check_pll_cells(layout, macros, report):
    component, macro = pll_component(layout, macros)
    halo = pll_halo(box(component, macro))
    intruders, unknown = [], []
    for name, other in layout["components"].items():
        if name == PLL_INSTANCE:
            continue
        other_macro = macros.get(other["master"])
        if other_macro is None or other_macro["width"] is None or other["x"] is None:
            unknown.append(name)
        elif overlaps(box(other, other_macro), halo):
            intruders.append((name, cell_kind(other_macro)))
    kinds = {}
    for name, kind in intruders:
        kinds[kind] = kinds.get(kind, 0) + 1
    report.check("pll halo cells", not intruders and not unknown and len(layout["components"]) > 1,
                 f"{len(layout['components']) - 1} components read, {len(intruders)} within {PLL_HALO_UM} um of u_pll"
                 + (" (" + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                    + f", first {intruders[0][0]})" if intruders else "")
                 + (f", {len(unknown)} without a LEF size or placement (first {unknown[0]})" if unknown else ""))


def special_connections(layout):
    connections = {}
    for fields in section_statements(layout["text"], "SPECIALNETS"):
        pins = []
        for position, field in enumerate(fields):
            if field == "+":
                break
            if field == "(" and position + 3 < len(fields) and fields[position + 3] == ")":
                pins.append((fields[position + 1], fields[position + 2]))
        connections[unescape(fields[1])] = pins
    return connections


def pll_pin_shapes(layout, macros):
    component, macro = pll_component(layout, macros)
    shapes = {}
    for name, pin in macro["pins"].items():
        shapes[name] = [(shape[0], instance_rect(component, macro, shape[1:])) for shape in pin["shapes"]]
    return shapes


def pll_net_pins(layout, macros):
    pins = pll_pin_shapes(layout, macros)
    access = {}
    for net, connections in list(layout["nets"].items()) + list(special_connections(layout).items()):
        for instance, pin in connections:
            if instance in (PLL_INSTANCE, "*") and pin in pins:
                access.setdefault(unescape(net), []).extend(pins[pin])
    return access


def contains(outer, inner, slack=0.0005):
    return (outer[0] - slack <= inner[0] and outer[1] - slack <= inner[1]
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


# The PLL's LEF leaves a window in its M4 obstruction at each pin, reaching
# in from the west edge, so that the router can run onto the pin along its
# track. A shape of the pin's own net may stand in that window and nowhere
# else.
PLL_ACCESS_LAYERS = ("M4",)
PLL_ACCESS_DEPTH_UM = 0.288
PLL_ACCESS_REACH_UM = 0.072


def access_window(pin_rect, outline):
    return (outline[0], pin_rect[1] - PLL_ACCESS_REACH_UM,
            max(pin_rect[2], outline[0] + PLL_ACCESS_DEPTH_UM), pin_rect[3] + PLL_ACCESS_REACH_UM)


def check_pll_routing(layout, macros, tech, report):
    component, macro = pll_component(layout, macros)
    outline = box(component, macro)
    access = pll_net_pins(layout, macros)
    read = {"SPECIALNETS": 0, "NETS": 0}
    over, allowed = [], 0
    for section in read:
        for net, kind, shapes, special in read_wiring(layout, tech, (section,)):
            read[section] += 1
            offending, touching = None, False
            for layer, *rect in shapes:
                number = layer_number(layer)
                if number is None or number >= PLL_CLEAR_BELOW or not overlaps(rect, outline):
                    continue
                touching = True
                inside = (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))
                if not any(layer in PLL_ACCESS_LAYERS and contains(access_window(pin_rect, outline), inside)
                           for pin_layer, pin_rect in access.get(net, [])):
                    offending = offending or (net, layer, kind, rect)
            if offending:
                over.append(offending)
            elif touching:
                allowed += 1
    pin_nets = [item for item in over if item[0] in access]
    passing = [item for item in over if item[0] not in access]
    detail = (f"{read['SPECIALNETS']} special and {read['NETS']} signal wires and vias read, "
              f"{len(over)} on M1 to M{PLL_CLEAR_BELOW - 1} over u_pll, {allowed} within the access window of the net's own pin")
    for label, items in (("at the PLL's pins", pin_nets), ("of other nets", passing)):
        if items:
            nets = {item[0] for item in items}
            deepest = max(depth(item[3], outline) for item in items)
            net, layer, kind, rect = items[0]
            detail += (f"; {len(items)} {label} from {len(nets)} nets, up to {deepest:.3f} um inside the outline"
                       f" (first {net} {kind} on {layer} at ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f}))")
    report.check("pll routing", not over and read["SPECIALNETS"] > 0 and read["NETS"] > 0, detail)


# How far a shape reaches into the outline, from the nearest edge.
def depth(rect, outline):
    reach = []
    for axis in (0, 1):
        low, high, edge_low, edge_high = rect[axis], rect[axis + 2], outline[axis], outline[axis + 2]
        middle = (edge_low + edge_high) / 2
        nearest = min(max(middle, max(low, edge_low)), min(high, edge_high))
        reach.append(min(nearest - edge_low, edge_high - nearest))
    return min(reach)


def check_pll_routed(layout, macros, tech, report):
    if layout["design"] != "wdec_top":
        raise ParseError(f"the routed PLL checks are for wdec_top, not {layout['design']}")
    if not tech["layers"]:
        raise ParseError("no technology LEF among the LEF files")
    check_pll_cells(layout, macros, report)
    check_pll_routing(layout, macros, tech, report)


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed or routed DEF of wdec_top or wdec_slice against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="run the routed PLL checks even where the DEF holds no signal routing")
    parser.add_argument("--pll-only", action="store_true",
                        help="check the PLL's halo and the routing over it, and nothing else")
    arguments = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(arguments.lef)
        layout = read_def(arguments.def_path)
        settings = read_config(arguments.config)
        routed = arguments.routed or (layout["routed"] and layout["design"] == "wdec_top")
        if arguments.pll_only:
            component, macro = pll_component(layout, macros)
            check_pll_halo(layout, macros, box(component, macro), report)
        elif layout["design"] == "wdec_top":
            check_top(layout, macros, settings, report)
        elif layout["design"] == "wdec_slice":
            check_slice(layout, macros, settings, report)
        else:
            raise ParseError(f"design {layout['design']} is neither wdec_top nor wdec_slice")
        if routed:
            check_pll_routed(layout, macros, read_tech(arguments.lef), report)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
