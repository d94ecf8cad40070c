#!/usr/bin/env python3

import argparse
import gzip
import itertools
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import (  # noqa: E402
    PLL_INSTANCE, ParseError, Report, instance_rect, pll_component, read_def, read_lef, read_tech,
    read_wiring, section_statements, turned_rect, unescape)

# TARGETS
PLL_NET = "VDD_PLL"
CORE_NET = "VDD"
GROUND_NET = "VSS"
PLL_BUMPS = 2
BUMP_PAD_UM = 15.0
PLL_OUTPUT = "clk_out"
PIN_LOAD_LIMIT_FF = 20.0
POINT_SLACK_UM = 0.0005

CAPACITANCE_UNITS_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8", errors="replace") as handle:
                return handle.read()
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")


# GEOMETRY

def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def holds(rect, x, y):
    return (rect[0] - POINT_SLACK_UM <= x <= rect[2] + POINT_SLACK_UM
            and rect[1] - POINT_SLACK_UM <= y <= rect[3] + POINT_SLACK_UM)


def groups(nodes):
    """Joins nodes that touch on a layer; each node is a list of (layer, x1, y1, x2, y2)."""
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, shapes in enumerate(nodes):
        for layer, *rect in shapes:
            by_layer.setdefault(layer, []).append((rect, index))
    for shapes in by_layer.values():
        shapes.sort(key=lambda item: item[0][0])
        for position, (rect, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > rect[2]:
                    break
                if touches(rect, other):
                    parent[root(index)] = root(other_index)
    return [root(index) for index in range(len(nodes))]


# SUPPLY PINS
# Port shapes of the DEF's supply pins, placed and turned like the pin.

def supply_pin_shapes(layout):
    shapes = {}
    scale = layout["scale"]
    for fields in section_statements(layout["text"], "PINS"):
        use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
        if use not in ("POWER", "GROUND"):
            continue
        net = unescape(fields[fields.index("NET") + 1]) if "NET" in fields else unescape(fields[1])
        ports = [[]]
        index = 2
        while index < len(fields):
            if fields[index:index + 2] == ["+", "PORT"] and ports[-1]:
                ports.append([])
            if fields[index] == "LAYER":
                layer = fields[index + 1]
                index = fields.index("(", index)
                corners = [int(fields[index + offset]) / scale for offset in (1, 2, 5, 6)]
                ports[-1].append({"layer": layer, "rect": corners, "at": None})
                index += 8
                continue
            if fields[index] == "POLYGON":
                raise ParseError(f"pin {fields[1]} has a polygon, which is not read")
            if fields[index] in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
                place = (int(fields[index + 2]) / scale, int(fields[index + 3]) / scale, fields[index + 5])
                for shape in ports[-1]:
                    shape["at"] = place
            index += 1
        for port in ports:
            for shape in port:
                if shape["at"] is None:
                    raise ParseError(f"pin {fields[1]} has a port shape with no placement")
                x, y, orient = shape["at"]
                rect = turned_rect(shape["rect"], orient)
                shapes.setdefault(net, []).append((shape["layer"], x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    return shapes


# VDD_PLL RAIL

def read_sources(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"cannot read power sources {path}: {error}")
    sources = data.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise ParseError(f"{path} has no [power] sources")
    points = {}
    for net, entries in sources.items():
        if not isinstance(entries, list):
            raise ParseError(f"{path}: sources.{net} is not a list")
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise ParseError(f"{path}: cannot read the source {entry!r} of {net}")
            points.setdefault(net, []).append((entry[0], float(entry[1]), float(entry[2])))
    return points


def special_uses(layout):
    uses = {}
    for fields in section_statements(layout["text"], "SPECIALNETS"):
        uses[unescape(fields[1])] = fields[fields.index("USE") + 1] if "USE" in fields else None
    return uses


def bump_count(points):
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for first in range(len(points)):
        for second in range(first + 1, len(points)):
            (layer, x, y), (other_layer, other_x, other_y) = points[first], points[second]
            if layer == other_layer and abs(x - other_x) <= BUMP_PAD_UM and abs(y - other_y) <= BUMP_PAD_UM:
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(points))})


def check_rail(layout, macros, tech, sources_path, report):
    uses = special_uses(layout)
    regular = PLL_NET in layout["nets"]
    own = uses.get(PLL_NET) == "POWER" and CORE_NET in uses and not regular
    report.check("vdd_pll net", own,
                 f"{PLL_NET} in SPECIALNETS {PLL_NET in uses} with USE {uses.get(PLL_NET)}, "
                 f"{CORE_NET} a net apart {CORE_NET in uses}, {PLL_NET} among the signal nets {regular}")

    component, macro = pll_component(layout, macros)
    pins = {name: [(shape[0], *instance_rect(component, macro, shape[1:])) for shape in pin["shapes"]]
            for name, pin in macro["pins"].items()}
    if not pins.get(PLL_NET):
        raise ParseError(f"the LEF of {component['master']} has no {PLL_NET} pin shapes")
    ports = supply_pin_shapes(layout)
    sources = read_sources(sources_path)

    # VDD_PLL shapes
    nodes, kinds = [], []
    for net, kind, shapes, special in read_wiring(layout, tech, nets={PLL_NET}):
        nodes.append(shapes)
        kinds.append(kind)
    wiring = len(nodes)
    if not wiring:
        raise ParseError(f"{PLL_NET} has no wiring")
    pin_node = len(nodes)
    nodes.append(pins[PLL_NET])
    kinds.append("pin")
    for shape in ports.get(PLL_NET, []):
        nodes.append([shape])
        kinds.append("port")
    layer_boxes = {}
    for shapes in nodes:
        for layer, *rect in shapes:
            known = layer_boxes.get(layer, rect)
            layer_boxes[layer] = [min(known[0], rect[0]), min(known[1], rect[1]), max(known[2], rect[2]), max(known[3], rect[3])]

    # Other nets against VDD_PLL
    pin_shapes = [(net, "pin", [shape]) for net, shapes in ports.items() if net != PLL_NET for shape in shapes]
    pin_shapes += [(GROUND_NET if name == GROUND_NET else f"{PLL_INSTANCE}/{name}", "pin", shapes)
                   for name, shapes in pins.items() if name != PLL_NET]
    wiring_shapes = ((net, kind, shapes) for net, kind, shapes, special in read_wiring(layout, tech) if net != PLL_NET)
    joins = []
    pll_points = sources.get(PLL_NET, [])
    shared_points = set()
    feeds_on_rail = []
    other_points = [(net, point) for net, points in sources.items() if net != PLL_NET for point in points]
    for net, kind, shapes in itertools.chain(pin_shapes, wiring_shapes):
        for layer, *rect in shapes:
            bound = layer_boxes.get(layer)
            if bound is None or not touches(rect, bound):
                continue
            for node in nodes:
                if any(node_layer == layer and touches(rect, node_rect) for node_layer, *node_rect in node):
                    joins.append((net, kind, layer, rect))
                    break
            for index, (point_layer, x, y) in enumerate(pll_points):
                if point_layer == layer and holds(rect, x, y):
                    shared_points.add((index, net))
    core_joins = [join for join in joins if join[0] == CORE_NET]
    other_joins = [join for join in joins if join[0] != CORE_NET]
    first = (core_joins or other_joins or [None])[0]
    report.check("vdd_pll joins", not joins,
                 f"{PLL_NET} touches {CORE_NET} at {len(core_joins)} shapes and other nets at {len(other_joins)}"
                 + (f" (first {first[0]} {first[1]} on {first[2]} at ({first[3][0]:.3f} {first[3][1]:.3f})"
                    f" ({first[3][2]:.3f} {first[3][3]:.3f}))" if first else ""))

    roots = groups(nodes)
    pin_root = roots[pin_node]
    apart = [index for index in range(len(nodes)) if roots[index] != pin_root]
    report.check("vdd_pll connected", not apart,
                 f"{wiring} wires and vias of {PLL_NET} ({sum(kind == 'wire' for kind in kinds)} wires, "
                 f"{sum(kind == 'via' for kind in kinds)} vias) and {len(ports.get(PLL_NET, []))} DEF pin shapes in "
                 f"{len(set(roots))} connected groups, {len(apart)} apart from {PLL_INSTANCE}/{PLL_NET}"
                 + (f" (first a {kinds[apart[0]]} on {nodes[apart[0]][0][0]} at "
                    f"({nodes[apart[0]][0][1]:.3f} {nodes[apart[0]][0][2]:.3f}))" if apart else ""))

    landed = set()
    for index in range(wiring):
        for layer, *rect in nodes[index]:
            for number, (pin_layer, *pin_rect) in enumerate(pins[PLL_NET]):
                if layer == pin_layer and touches(rect, pin_rect):
                    landed.add(number)
    report.check("vdd_pll pin", bool(landed),
                 f"{PLL_NET} wiring lands on {len(landed)} of the {len(pins[PLL_NET])} shapes of "
                 f"{PLL_INSTANCE}/{PLL_NET} ({', '.join(sorted({shape[0] for shape in pins[PLL_NET]}))})")

    for index, (point_layer, x, y) in enumerate(pll_points):
        if any(layer == point_layer and holds(rect, x, y) for node in nodes[:wiring] for layer, *rect in node):
            feeds_on_rail.append(index)
    stray = [(net, point) for net, point in other_points
             if any(layer == point[0] and holds(rect, point[1], point[2]) for node in nodes for layer, *rect in node)]
    bumps = bump_count(pll_points)
    shared = sorted({net for index, net in shared_points})
    passed = (pll_points and len(feeds_on_rail) == len(pll_points) and not shared_points and not stray
              and bumps == PLL_BUMPS)
    report.check("vdd_pll bumps", passed,
                 f"{len(pll_points)} {PLL_NET} feed points in {bumps} bumps (target {PLL_BUMPS}), "
                 f"{len(feeds_on_rail)} on {PLL_NET} wiring, {len(shared_points)} also on other nets"
                 + (f" ({', '.join(shared)})" if shared else "")
                 + f"; {len(stray)} of {len(other_points)} other feed points on {PLL_NET}"
                 + (f" (first {stray[0][0]} at {stray[0][1][1]:.3f} {stray[0][1][2]:.3f})" if stray else ""))


# LIBERTY
# Cells are found by their group, and only the cells asked for are parsed.

LIBERTY_ITEM = re.compile(r'''\s*(?:
    (?P<group>\w+)\s*\((?P<group_args>[^(){};]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"{}\n]*?)\s*(?:;|(?=\n)|(?=\}))
  | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^()"])*)\)\s*;?
  | ;
)''', re.X)


BRACES = re.compile(r"[{}]")


class Liberty:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.text = re.sub(r"\\[ \t]*\r?\n", " ", text)
        library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", self.text, re.M)
        if library is None:
            raise ParseError(f"{path} holds no library group")
        self.name = library.group(1)
        self.cells = {match.group(1): match.start()
                      for match in re.finditer(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', self.text)}
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*\"?(\w+)\"?\s*\)", self.text)
        self.capacitance_ff = None
        if unit and unit.group(2).lower() in CAPACITANCE_UNITS_FF:
            self.capacitance_ff = float(unit.group(1)) * CAPACITANCE_UNITS_FF[unit.group(2).lower()]
        self.header = self.text[:min(self.cells.values(), default=len(self.text))]

    def cell_text(self, name):
        start = self.cells[name]
        depth = 0
        for match in BRACES.finditer(self.text, start):
            depth += 1 if match.group() == "{" else -1
            if depth == 0:
                return self.text[start:match.end()]
        raise ParseError(f"{self.path}: cell {name} has no closing brace")

    def cell(self, name):
        tree = liberty_tree(self.cell_text(name), f"{self.path} cell {name}")
        return tree["groups"][0]

    def pins(self, name):
        pins = {}
        collect_pins(self.cell(name), {}, pins)
        return pins

    def default(self, attribute):
        match = re.search(rf"\b{attribute}\s*:\s*([\d.eE+-]+)", self.header)
        return float(match.group(1)) if match else None


def liberty_tree(text, where):
    root = {"type": None, "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_ITEM.match(text, position)
        if match is None or match.end() == position:
            if not text[position:].strip():
                break
            raise ParseError(f"{where}: cannot read '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("group"):
            group = {"type": match.group("group"), "attributes": {}, "groups": [],
                     "args": [arg.strip().strip('"') for arg in match.group("group_args").split(",") if arg.strip()]}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise ParseError(f"{where}: a closing brace too many")
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            stack[-1]["attributes"][match.group("complex")] = match.group("complex_args").strip()
    if len(stack) != 1:
        raise ParseError(f"{where}: a group is not closed")
    return root


def collect_pins(group, inherited, pins):
    for child in group["groups"]:
        if child["type"] in ("pin", "bus", "bundle"):
            attributes = dict(inherited)
            attributes.update(child["attributes"])
            for name in child["args"]:
                pins[name] = attributes
            collect_pins(child, attributes, pins)


def pin_attribute(pins, name, attribute):
    pin = pins.get(name)
    if pin is None:
        bus = re.sub(r"\[\d+\]$", "", name)
        pin = pins.get(bus)
    if pin is None or attribute not in pin:
        return None
    return float(pin[attribute])


def check_max_capacitance(paths, report):
    for path in paths:
        library = Liberty(path)
        if library.capacitance_ff is None:
            raise ParseError(f"{path} gives no capacitive_load_unit in ff, pf or nf")
        master = "npu_pll"
        if master not in library.cells:
            raise ParseError(f"{path} has no cell {master}")
        pins = library.pins(master)
        if PLL_OUTPUT not in pins:
            raise ParseError(f"{path}: {master} has no pin {PLL_OUTPUT}")
        limit = pin_attribute(pins, PLL_OUTPUT, "max_capacitance")
        origin = "pin"
        if limit is None:
            limit = library.default("default_max_capacitance")
            origin = "library default"
        if limit is None:
            report.check(f"clk_out max_capacitance {library.name}", False, f"{path} gives no max_capacitance on {PLL_OUTPUT}")
            continue
        value = limit * library.capacitance_ff
        report.check(f"clk_out max_capacitance {library.name}", value <= PIN_LOAD_LIMIT_FF,
                     f"{value:.3f} fF ({origin}), limit {PIN_LOAD_LIMIT_FF:g} fF")


# SPEF

SPEF_UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def spef_name(name, names):
    if name.startswith("*") and name[1:].isdigit():
        if name not in names:
            raise ParseError(f"SPEF name {name} is not in the name map")
        return names[name]
    return unescape(name)


def read_spef_net(path, instance, pin):
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    delimiter = re.search(r"^\*DELIMITER\s+(\S)", text, re.M)
    if unit is None or unit.group(2).upper() not in SPEF_UNITS_FF or delimiter is None:
        raise ParseError(f"{path} has no *C_UNIT in FF, PF or NF, or no *DELIMITER")
    scale = float(unit.group(1)) * SPEF_UNITS_FF[unit.group(2).upper()]
    names = {}
    start = text.find("\n*NAME_MAP")
    if start >= 0:
        end = re.compile(r"^\*(?!\d)", re.M).search(text, start + 10)
        for line in text[start + 10:end.start() if end else len(text)].splitlines():
            if not line.strip():
                continue
            match = re.fullmatch(r"(\*\d+)\s+(\S+)", line.strip())
            if match is None:
                raise ParseError(f"{path}: cannot read the name map line '{line.strip()}'")
            names[match.group(1)] = unescape(match.group(2))
    keys = [key for key, name in names.items() if name == instance] or [instance]
    found = []
    for key in keys:
        pattern = re.compile(rf"^\*I\s+{re.escape(key)}{re.escape(delimiter.group(1))}{re.escape(pin)}\s+O\b", re.M)
        found += [match.start() for match in pattern.finditer(text)]
    if len(found) != 1:
        raise ParseError(f"{path}: {len(found)} nets are driven by {instance}/{pin}")
    begin = text.rfind("\n*D_NET", 0, found[0]) + 1
    finish = text.find("\n*END", found[0])
    if begin <= 0 or finish < 0:
        raise ParseError(f"{path}: the net of {instance}/{pin} has no *D_NET or *END")
    lines = text[begin:finish].splitlines()
    header = lines[0].split()
    try:
        net, total = spef_name(header[1], names), float(header[2]) * scale
    except (IndexError, ValueError):
        raise ParseError(f"{path}: cannot read '{lines[0]}'")
    loads, section = [], None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = fields[0]
            continue
        if section != "*CONN":
            continue
        if fields[0] == "*I" and len(fields) >= 3:
            owner, _, terminal = fields[1].rpartition(delimiter.group(1))
            owner, terminal = spef_name(owner, names), unescape(terminal)
            master = fields[fields.index("*D") + 1] if "*D" in fields else None
            if fields[2] == "I":
                loads.append((owner, terminal, master))
            elif fields[2] not in ("O", "B"):
                raise ParseError(f"{path}: cannot read '{line.strip()}'")
        elif fields[0] == "*P" and len(fields) >= 3:
            if fields[2] == "O":
                loads.append(("PIN", spef_name(fields[1], names), None))
        else:
            raise ParseError(f"{path}: cannot read '{line.strip()}' in the connections of {net}")
    return net, total, loads


def check_load(spef_path, lib_paths, layout, report):
    libraries = [Liberty(path) for path in lib_paths]
    net, wire, loads = read_spef_net(spef_path, PLL_INSTANCE, PLL_OUTPUT)
    if not loads:
        raise ParseError(f"{spef_path}: net {net} has no load")
    components = {unescape(name): component for name, component in layout["components"].items()} if layout else {}
    pins_total, parts, missing = 0.0, [], []
    for instance, pin, master in loads:
        if instance == "PIN":
            missing.append(f"port {pin}")
            continue
        if master is None and layout is not None:
            master = components.get(instance, {}).get("master")
        library = next((library for library in libraries if master in library.cells), None)
        if library is None or library.capacitance_ff is None:
            missing.append(f"{instance}/{pin} ({master})")
            continue
        pins = library.pins(master)
        values = [pin_attribute(pins, pin, attribute) for attribute in ("capacitance", "rise_capacitance", "fall_capacitance")]
        values = [value for value in values if value is not None]
        if not values:
            missing.append(f"{instance}/{pin} ({master})")
            continue
        value = max(values) * library.capacitance_ff
        pins_total += value
        parts.append(f"{instance}/{pin} {master} {value:.3f}")

    mismatch = ""
    if layout is not None:
        connections = {unescape(name): pins for name, pins in layout["nets"].items()}.get(net)
        if connections is None:
            mismatch = f"; the DEF has no net {net}"
        else:
            expected = {(unescape(instance), pin) for instance, pin in connections} - {(PLL_INSTANCE, PLL_OUTPUT)}
            if expected != {(instance, pin) for instance, pin, master in loads}:
                mismatch = f"; the DEF gives {len(expected)} loads and the SPEF {len(loads)}"
    load = wire + pins_total
    report.check("clk_out load", not missing and not mismatch and load <= PIN_LOAD_LIMIT_FF,
                 f"net {net} from {PLL_INSTANCE}/{PLL_OUTPUT}: wire {wire:.3f} fF + pins {pins_total:.3f} fF "
                 f"({'; '.join(parts) or 'none'}) = {load:.3f} fF, limit {PIN_LOAD_LIMIT_FF:g} fF"
                 + (f"; no input capacitance for {', '.join(missing)}" if missing else "") + mismatch)


def main():
    parser = argparse.ArgumentParser(
        description="Check the PLL's own supply rail and the load on its clock output on the routed top.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--sources", help="power sources (TOML) with sources.VDD, VSS and VDD_PLL")
    parser.add_argument("--liberty", nargs="+", default=[], help="the PLL's Liberty views, one for each corner")
    parser.add_argument("--spef")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty views of the load cells, at SS")
    arguments = parser.parse_args()

    report = Report()
    try:
        rail = arguments.sources is not None
        load = arguments.spef is not None
        if not (rail or load or arguments.liberty):
            raise ParseError("nothing to check: give --sources, --liberty or --spef")
        if rail and not (arguments.def_path and arguments.lef):
            raise ParseError("the rail checks need --def and --lef")
        if load and not arguments.lib:
            raise ParseError("the load check needs --lib")
        layout = read_def(arguments.def_path) if arguments.def_path else None
        if rail:
            macros = read_lef(arguments.lef)
            tech = read_tech(arguments.lef)
            if not tech["layers"]:
                raise ParseError("no technology LEF among the LEF files")
            check_rail(layout, macros, tech, arguments.sources, report)
        if arguments.liberty:
            check_max_capacitance(arguments.liberty, report)
        if load:
            check_load(arguments.spef, arguments.lib, layout, report)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
