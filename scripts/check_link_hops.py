#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_read import LayoutError, read_text  # noqa: E402

# REGISTERS OF THE LINK PATH
GROUPS = [
    ("T1", re.compile(r"u_stream_input\.")),
    ("T2", re.compile(r"u_splitter\.")),
    ("T2", re.compile(r"u_link_(\d+)\.u_fifo\.")),
    ("T3", re.compile(r"u_link_(\d+)\.u_station\.")),
]
LINK_NAME = re.compile(r"u_link_(\d+)\.")
SLICE_NAME = re.compile(r"u_slice_(\d+)")
SLICE_INPUTS = re.compile(r"lnk_valid|lnk_data\[\d+\]|lnk_tag\[\d+\]")
SLICE_OUTPUT = "lnk_ready"

# ASAP7 names. The clock gate latches its enable, so a path ends there.
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
CLOCK_GATE_PREFIXES = ("ICG",)
DATA_INPUTS = {"D"}
FLOP_OUTPUTS = {"Q", "QN"}
MACRO_CLASSES = {"BLOCK", "PAD", "RING", "COVER"}
REPEATER_PREFIXES = ("BUF", "INV", "HB")
HOLD_PREFIXES = ("HB",)

# Kinds in the order of the table. Any other pairing is listed after them.
KINDS = ["T1->T2", "T2->T1", "T2->T2", "T2->T3", "T3->T2", "T3->slice", "slice->T3", "T1->T1", "T3->T3"]
LINK_KINDS = ["T2->T3", "T3->T2", "T3->slice", "slice->T3"]
DESIGN_KINDS = ["T1->T2", "T2->T1"]

ORIENTATIONS = {
    "N": "N", "S": "S", "E": "E", "W": "W", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW",
    "R0": "N", "R180": "S", "R270": "E", "R90": "W", "MY": "FN", "MX": "FS", "MY90": "FE", "MX90": "FW",
}


def unescape(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        tokens = re.sub(r"#[^\n]*", "", read_text(path)).split()
        index = 0
        while index < len(tokens):
            if tokens[index] == "MACRO":
                index = read_macro(tokens, index + 1, macros, path)
            else:
                index += 1
    return macros


def statement_end(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def read_macro(tokens, index, macros, path):
    name = tokens[index]
    macro = {"class": None, "width": None, "height": None, "origin": (0.0, 0.0), "pins": {}}
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if index + 1 < len(tokens) and tokens[index + 1] == name:
                if macro["class"] is None or macro["width"] is None:
                    raise LayoutError(f"{path}: macro {name} has no CLASS or SIZE")
                macros[name] = macro
                return index + 2
            raise LayoutError(f"{path}: macro {name} holds a stray END")
        if token == "CLASS":
            macro["class"] = tokens[index + 1]
            index = statement_end(tokens, index)
        elif token == "SIZE":
            macro["width"], macro["height"] = float(tokens[index + 1]), float(tokens[index + 3])
            index = statement_end(tokens, index)
        elif token == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = statement_end(tokens, index)
        elif token == "PIN":
            index = read_pin(tokens, index + 1, macro, path)
        elif token == "OBS":
            while index < len(tokens) and tokens[index] != "END":
                index += 1
            index += 1
        else:
            index = statement_end(tokens, index)
    raise LayoutError(f"{path}: macro {name} has no END")


def read_pin(tokens, index, macro, path):
    name = tokens[index]
    pin = {"direction": None, "rects": []}
    index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            macro["pins"][name] = pin
            return index + 2
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index = statement_end(tokens, index)
        elif token == "PORT":
            index += 1
            while index < len(tokens) and tokens[index] != "END":
                if tokens[index] == "RECT":
                    values = tokens[index + 1:statement_end(tokens, index) - 1]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    pin["rects"].append(tuple(float(value) for value in values[:4]))
                index = statement_end(tokens, index)
            index += 1
        else:
            index = statement_end(tokens, index)
    raise LayoutError(f"{path}: pin {name} has no END")


# DEF
# Every top-level statement must be known. COMPONENTS, PINS and NETS are
# read, the other sections are passed over whole.

SIMPLE_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS",
                    "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES", "BEGINEXT"}
COMPONENT_ATTRIBUTES = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "EEQMASTER",
                        "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY", "GENERATE", "FOREIGN"}
NET_ATTRIBUTES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
                  "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FIXEDBUMP",
                  "FREQUENCY", "SHAPE", "MASK"}
NET_HEAD_END = re.compile(r"\s\+\s")
NET_ATTRIBUTE = re.compile(r"(?<!\S)\+\s+(\S+)")


def section_statements(lines, start, end, keyword, count, path):
    statements = "\n".join(lines[start + 1:end]).split(";")
    if statements[-1].strip():
        raise LayoutError(f"{path}: {keyword} ends in '{statements[-1].split()[0]}' without ';'")
    statements = statements[:-1]
    for statement in statements:
        fields = statement.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            raise LayoutError(f"{path}: cannot read '{' '.join(statement.split()[:6])}' in {keyword}")
    if len(statements) != count:
        raise LayoutError(f"{path}: {keyword} declares {count} items and holds {len(statements)}")
    return statements


def read_components(statements, scale, path):
    components = {}
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[2] == "+":
            raise LayoutError(f"{path}: component '{' '.join(fields[:4])}' has no master")
        component = {"master": fields[2], "x": None, "y": None, "orient": None}
        attributes = " ".join(fields[3:]).split("+")
        if attributes[0].strip():
            raise LayoutError(f"{path}: cannot read '{attributes[0].strip()}' in component {fields[1]}")
        for attribute in attributes[1:]:
            words = attribute.split()
            if not words or words[0] not in COMPONENT_ATTRIBUTES:
                raise LayoutError(f"{path}: cannot read '+{attribute.rstrip()}' in component {fields[1]}")
            if words[0] in ("PLACED", "FIXED", "COVER"):
                if len(words) != 6 or words[1] != "(" or words[4] != ")" or words[5] not in ORIENTATIONS:
                    raise LayoutError(f"{path}: cannot read the placement '+{attribute.rstrip()}' of {fields[1]}")
                component["x"], component["y"] = int(words[2]) / scale, int(words[3]) / scale
                component["orient"] = ORIENTATIONS[words[5]]
        components[unescape(fields[1])] = component
    return components


def read_nets(statements, path):
    nets = []
    for statement in statements:
        split = NET_HEAD_END.search(statement)
        head = statement[:split.start()] if split else statement
        tail = statement[split.start():] if split else ""
        fields = head.split()
        name = fields[1]
        connections = []
        index = 2
        while index < len(fields):
            if fields[index] != "(" or index + 3 >= len(fields) or fields[index + 3] != ")":
                raise LayoutError(f"{path}: net {name}: cannot read '{' '.join(fields[index:index + 4])}'")
            connections.append((unescape(fields[index + 1]), unescape(fields[index + 2])))
            index += 4
        for keyword in NET_ATTRIBUTE.findall(tail):
            if keyword not in NET_ATTRIBUTES:
                raise LayoutError(f"{path}: net {name}: cannot read '+ {keyword}'")
        nets.append((unescape(name), connections))
    return nets


def read_def(path):
    lines = read_text(path).split("\n")
    layout = {"design": None, "scale": None, "components": None, "ports": None, "nets": None}
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        if not fields or fields[0].startswith("#"):
            index += 1
            continue
        keyword = fields[0]
        if keyword == "END" and fields[1:2] == ["DESIGN"]:
            break
        if keyword in SIMPLE_STATEMENTS:
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index == len(lines):
                    raise LayoutError(f"{path}: line {start + 1}: '{keyword}' has no ';'")
            statement = " ".join(lines[start:index + 1]).split()
            if keyword == "DESIGN":
                layout["design"] = statement[1]
            elif keyword == "UNITS":
                if statement[1:3] != ["DISTANCE", "MICRONS"]:
                    raise LayoutError(f"{path}: line {start + 1}: cannot read '{lines[start].strip()}'")
                layout["scale"] = float(statement[3])
            index += 1
            continue
        if keyword not in SKIPPED_SECTIONS and keyword not in ("COMPONENTS", "PINS", "NETS"):
            raise LayoutError(f"{path}: line {index + 1}: cannot read '{lines[index].strip()[:80]}'")
        end = index + 1
        while end < len(lines) and lines[end].split()[:2] != ["END", keyword]:
            end += 1
        if end == len(lines):
            raise LayoutError(f"{path}: line {index + 1}: {keyword} has no END {keyword}")
        if keyword in ("COMPONENTS", "PINS", "NETS"):
            if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
                raise LayoutError(f"{path}: line {index + 1}: cannot read '{lines[index].strip()}'")
            if layout["scale"] is None:
                raise LayoutError(f"{path}: {keyword} comes before UNITS")
            statements = section_statements(lines, index, end, keyword, int(fields[1]), path)
            if keyword == "COMPONENTS":
                layout["components"] = read_components(statements, layout["scale"], path)
            elif keyword == "PINS":
                layout["ports"] = {unescape(statement.split()[1]) for statement in statements}
            else:
                layout["nets"] = read_nets(statements, path)
        index = end + 1
    else:
        raise LayoutError(f"{path} has no END DESIGN")
    for key, label in (("design", "DESIGN"), ("scale", "UNITS"), ("components", "COMPONENTS"), ("nets", "NETS")):
        if layout[key] is None:
            raise LayoutError(f"{path} has no {label}")
    if layout["ports"] is None:
        layout["ports"] = set()
    return layout


# GEOMETRY

def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def cell_centre(name, component, macro):
    if component["x"] is None:
        raise LayoutError(f"{name} is not placed")
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"] + width / 2, component["y"] + height / 2)


def pin_centre(name, pin_name, component, macro):
    if component["x"] is None:
        raise LayoutError(f"{name} is not placed")
    rects = macro["pins"][pin_name]["rects"]
    if not rects:
        raise LayoutError(f"{name}: pin {pin_name} has no RECT in the LEF")
    origin_x, origin_y = macro["origin"]
    x = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2 + origin_x
    y = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2 + origin_y
    x, y = transform(x, y, macro["width"], macro["height"], component["orient"])
    return (component["x"] + x, component["y"] + y)


# NETLIST GRAPH

class Design:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.components = layout["components"]
        missing = sorted({component["master"] for component in self.components.values()
                          if component["master"] not in macros})
        if missing:
            raise LayoutError(f"masters missing from the LEFs: {', '.join(missing[:5])}"
                              + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))

        self.pin_net = {}
        self.sinks = []
        for number, (net, connections) in enumerate(layout["nets"]):
            sinks = []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in layout["ports"]:
                        raise LayoutError(f"net {net} names port {pin}, which PINS does not hold")
                    continue
                component = self.components.get(instance)
                if component is None:
                    raise LayoutError(f"net {net} names component {instance}, which COMPONENTS does not hold")
                lef_pin = macros[component["master"]]["pins"].get(pin)
                if lef_pin is None:
                    raise LayoutError(f"net {net} names pin {pin} of {instance}, which {component['master']} lacks")
                self.pin_net[(instance, pin)] = number
                if lef_pin["direction"] != "OUTPUT":
                    sinks.append((instance, pin))
            self.sinks.append(sinks)

        self.kind = {}
        self.outputs = {}
        for name, component in self.components.items():
            master = component["master"]
            macro = macros[master]
            if macro["class"] in MACRO_CLASSES:
                self.kind[name] = "macro"
            elif master.startswith(SEQUENTIAL_PREFIXES):
                self.kind[name] = "flop"
            elif master.startswith(CLOCK_GATE_PREFIXES):
                self.kind[name] = "gate"
            else:
                self.kind[name] = "logic"
                self.outputs[name] = [self.pin_net[(name, pin)] for pin, lef_pin in macro["pins"].items()
                                      if lef_pin["direction"] == "OUTPUT" and (name, pin) in self.pin_net]

        self.group = {}
        self.link = {}
        for name, kind in self.kind.items():
            if kind != "flop":
                continue
            for group, pattern in GROUPS:
                match = pattern.match(name)
                if match:
                    self.group[name] = group
                    self.link[name] = int(match.group(1)) if match.groups() else None
                    break

        self.slices = {}
        for name, kind in self.kind.items():
            match = SLICE_NAME.fullmatch(name)
            if match and kind == "macro":
                self.slices[name] = int(match.group(1))

    def input_direction(self, instance, pin):
        return self.macros[self.components[instance]["master"]]["pins"][pin]["direction"] == "INPUT"

    # The launching nets' cone through combinational cells, up to the first
    # register, macro, port or clock gate on every branch.
    def captures(self, nets):
        return self.reach(nets)[0]

    def reach(self, nets):
        found = set()
        cells = set()
        seen = set(nets)
        queue = list(nets)
        while queue:
            net = queue.pop()
            for instance, pin in self.sinks[net]:
                kind = self.kind[instance]
                if kind == "logic":
                    if self.input_direction(instance, pin):
                        cells.add(instance)
                        for output in self.outputs[instance]:
                            if output not in seen:
                                seen.add(output)
                                queue.append(output)
                elif kind == "flop":
                    if pin in DATA_INPUTS and instance in self.group:
                        found.add((instance, None))
                elif kind == "macro":
                    if instance in self.slices and SLICE_INPUTS.fullmatch(pin):
                        found.add((instance, pin))
        return found, cells

    def point(self, instance, pin):
        component = self.components[instance]
        macro = self.macros[component["master"]]
        if pin is None:
            return cell_centre(instance, component, macro)
        return pin_centre(instance, pin, component, macro)

    def group_of(self, instance, pin):
        if pin is not None:
            return "slice", self.slices[instance]
        return self.group[instance], self.link[instance]


def point_name(instance, pin):
    return instance if pin is None else f"{instance}/{pin}"


# HOPS

def launches_of(design):
    launches = []
    for instance in sorted(design.group):
        nets = [design.pin_net[(instance, pin)] for pin in sorted(FLOP_OUTPUTS) if (instance, pin) in design.pin_net]
        if nets:
            launches.append((instance, None, nets))
    for instance in sorted(design.slices):
        macro = design.macros[design.components[instance]["master"]]
        for pin, direction in ((SLICE_OUTPUT, "OUTPUT"), ("lnk_valid", "INPUT")):
            if macro["pins"].get(pin, {}).get("direction") != direction:
                raise LayoutError(f"{instance} ({design.components[instance]['master']}) has no {direction} pin {pin}")
        if (instance, SLICE_OUTPUT) in design.pin_net:
            launches.append((instance, SLICE_OUTPUT, [design.pin_net[(instance, SLICE_OUTPUT)]]))
    return launches


def measure(design, limit):
    launches = launches_of(design)
    rows = {}
    points = {}
    for instance, pin, nets in launches:
        launch_group, launch_link = design.group_of(instance, pin)
        if (instance, pin) not in points:
            points[(instance, pin)] = design.point(instance, pin)
        start = points[(instance, pin)]
        for capture in sorted(design.captures(nets), key=lambda point: (point[0], point[1] or "")):
            if capture not in points:
                points[capture] = design.point(*capture)
            end = points[capture]
            capture_group, capture_link = design.group_of(*capture)
            kind = f"{launch_group}->{capture_group}"
            # A hop counts under the launching register's link, or under the
            # capturing one's where the launch (stream input, splitter) has none.
            link = launch_link if launch_link is not None else capture_link
            length = abs(start[0] - end[0]) + abs(start[1] - end[1])
            row = rows.setdefault((kind, link), {"kind": kind, "link": link, "hops": 0, "longest": -1.0, "over": 0})
            row["hops"] += 1
            row["over"] += length > limit
            if length > row["longest"]:
                row["longest"] = length
                row["launch"] = point_name(instance, pin)
                row["capture"] = point_name(*capture)
    return rows


# REPEATERS
# Buffers and inverters that a hop between two stages passes, those of the
# kit's hold cells counted apart: each lies in the cone of a launching
# register of one stage and reaches a capture of another.
def repeaters(design):
    after = {}
    found = {}
    for instance, pin, nets in launches_of(design):
        launch_group = design.group_of(instance, pin)[0]
        for cell in design.reach(nets)[1]:
            master = design.components[cell]["master"]
            if not master.startswith(REPEATER_PREFIXES) or cell in found:
                continue
            if cell not in after:
                after[cell] = {design.group_of(*capture)[0] for capture in design.captures(design.outputs[cell])}
            if after[cell] - {launch_group}:
                found[cell] = "hold" if master.startswith(HOLD_PREFIXES) else "repeater"
    return {"repeaters": sum(kind == "repeater" for kind in found.values()),
            "hold": sum(kind == "hold" for kind in found.values())}


def ordered(rows):
    def key(row):
        rank = KINDS.index(row["kind"]) if row["kind"] in KINDS else len(KINDS)
        return (rank, row["kind"], -1 if row["link"] is None else row["link"])
    return sorted(rows.values(), key=key)


def missing_groups(design, rows, expected):
    missing = []
    counts = {"T1": 0, "T2": 0, "T3": 0}
    for group in design.group.values():
        counts[group] += 1
    links = set(design.slices.values()) | set(range(expected))
    for name in design.components:
        match = LINK_NAME.match(name)
        if match:
            links.add(int(match.group(1)))
    if not links:
        missing.append("no link or slice")
    for group, count in counts.items():
        if count == 0:
            missing.append(f"no {group} flops")
    for link in sorted(links):
        for group in ("T2", "T3"):
            if not any(design.link[name] == link and found == group for name, found in design.group.items()):
                missing.append(f"no {group} flops of link {link}")
        if f"u_slice_{link}" not in design.slices:
            missing.append(f"no slice u_slice_{link}")
        for kind in LINK_KINDS:
            if (kind, link) not in rows:
                missing.append(f"no {kind} hop of link {link}")
    for kind in DESIGN_KINDS:
        if not any(row_kind == kind for row_kind, _ in rows):
            missing.append(f"no {kind} hop")
    return counts, sorted(links), missing


def report(design, rows, limit, expected, def_path, cells=None):
    counts, links, missing = missing_groups(design, rows, expected)
    lines = [f"link hops of {design.layout['design']} in {def_path}, limit {limit:.1f} um", ""]
    lines.append(f"{'kind':<10} {'link':>4} {'hops':>7} {'longest um':>10}  launch -> capture")
    for row in ordered(rows):
        link = "-" if row["link"] is None else str(row["link"])
        lines.append(f"{row['kind']:<10} {link:>4} {row['hops']:>7} {row['longest']:>10.1f}  "
                     f"{row['launch']} -> {row['capture']}")
    lines.append("")
    if cells is not None:
        lines.append(f"between stages: {cells['repeaters']} buffers and inverters, {cells['hold']} hold cells")
        lines.append("")

    verdicts = []
    slice_count = len(design.slices)
    if len(links) > 1:
        link_text = f"links {links[0]} to {links[-1]}"
    else:
        link_text = f"link {links[0]}" if links else "no link"
    groups = (f"{counts['T1']} T1, {counts['T2']} T2 and {counts['T3']} T3 flops, "
              f"{slice_count} slice{'' if slice_count == 1 else 's'}, {link_text}")
    verdicts.append(("groups", not missing, groups + (": " + "; ".join(missing) if missing else "")))

    total = sum(row["hops"] for row in rows.values())
    over = [row for row in rows.values() if row["longest"] > limit]
    longest = max(rows.values(), key=lambda row: row["longest"], default=None)
    if longest is None:
        verdicts.append(("hop length", False, "no hop found"))
    else:
        link = "" if longest["link"] is None else f" of link {longest['link']}"
        detail = (f"longest {longest['longest']:.1f} um, {longest['kind']}{link}, "
                  f"{longest['launch']} -> {longest['capture']}")
        if over:
            kinds = ", ".join(row["kind"] + ("" if row["link"] is None else f" {row['link']}")
                              for row in ordered({(row["kind"], row["link"]): row for row in over}))
            count = sum(row["over"] for row in over)
            verdicts.append(("hop length", False, f"{count} of {total} hops over {limit:.1f} um ({kinds}), {detail}"))
        else:
            verdicts.append(("hop length", True, f"{total} hops, none over {limit:.1f} um, {detail}"))
    for name, passed, detail in verdicts:
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    figures = {
        "def": def_path,
        "design": design.layout["design"],
        "limit_um": limit,
        "flops": counts,
        "slices": slice_count,
        "links": links,
        "missing": missing,
        "hops": [{key: row.get(key) for key in ("kind", "link", "hops", "over", "longest", "launch", "capture")}
                 for row in ordered(rows)],
        "longest": None if longest is None else {key: longest.get(key) for key in
                                                 ("kind", "link", "longest", "launch", "capture")},
        "between_stages": cells,
        "passed": all(passed for _, passed, _ in verdicts),
    }
    return "\n".join(lines), figures


def main():
    parser = argparse.ArgumentParser(
        description="Measure every register-to-register hop of the spine's links on a placed or routed top DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="longest hop allowed, in um")
    parser.add_argument("--links", type=int, default=0,
                        help="links 0 to N-1 must be present, beside any that the DEF names")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--repeaters", action="store_true",
                        help="also count the buffers, inverters and hold cells on hops between stages")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        layout = read_def(arguments.def_path)
        design = Design(layout, macros)
        rows = measure(design, arguments.limit)
        cells = repeaters(design) if arguments.repeaters else None
        text, figures = report(design, rows, arguments.limit, arguments.links, arguments.def_path, cells)
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        text, figures = f"FAIL input: {error}", {"def": arguments.def_path, "passed": False, "error": str(error)}

    print(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    if arguments.json:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.json)), exist_ok=True)
        with open(arguments.json, "w") as handle:
            json.dump(figures, handle, indent=1)
            handle.write("\n")
    return 0 if figures["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
