#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque

# Same order and patterns as the top's coupling sessions, with clock nets
# first: a net takes the first group that a port or pin at the far end of its
# buffer chain matches. Patterns without a slash name ports only.
GROUPS = [
    ("partial_sum", ["psum_in*", "psum_out*"]),
    ("scan", ["scan_in*", "scan_out*", "scan_en", "u_slice_*/scan_*"]),
    ("reset", ["rst_n", "apb_presetn", "core_rst_n_out", "u_slice_*/rst_n", "*reset_sync.*/*", "*reset_n*/*",
               "*.pll_reset$*/*", "*/SETN", "*/RESETN"]),
    ("weight_bus", ["wt[0-7]_*", "u_slice_*/wt_*"]),
    ("link", ["u_slice_*/lnk_*"]),
    ("stream", ["s_axis_*"]),
    ("apb", ["apb_*"]),
]
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


class InputError(Exception):
    pass


# PLACEMENT

class Placement:
    def __init__(self, x, y, orient, width, height):
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError(f"orientation {orient} is not handled")
        self.x, self.y, self.orient, self.width, self.height = x, y, orient, width, height

    def point(self, x, y):
        if self.orient in ("S", "FN"):
            x = self.width - x
        if self.orient in ("S", "FS"):
            y = self.height - y
        return self.x + x, self.y + y

    def offsets(self, x1, y1, x2, y2):
        if self.orient in ("S", "FN"):
            x1, x2 = -x2, -x1
        if self.orient in ("S", "FS"):
            y1, y2 = -y2, -y1
        return x1, y1, x2, y2

    def inside_length(self, x1, y1, x2, y2):
        left, bottom, right, top = self.x, self.y, self.x + self.width, self.y + self.height
        if x1 == x2 and left < x1 < right:
            return max(0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
        if y1 == y2 and bottom < y1 < top:
            return max(0, min(max(x1, x2), right) - max(min(x1, x2), left))
        return 0


# DEF READING

def def_name(name):
    return name.replace("\\", "")


def section(lines, name):
    start = next((number for number, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise InputError(f"no {name} section")
    end = lines.index("END " + name, start)
    return start, end


def net_records(lines, start, end):
    """Each net as its header text and its routing statements, one a line."""
    number = start + 1
    while number < end:
        line = lines[number].strip()
        if not line.startswith("- "):
            number += 1
            continue
        header = [line]
        statements = []
        number += 1
        closed = line.endswith(";")
        while not closed and number < end:
            text = lines[number].strip()
            closed = text.endswith(";")
            text = text.rstrip(";").strip()
            if text.startswith("+ ROUTED") or text.startswith("NEW"):
                statements.append(text)
            elif text:
                header.append(text)
            number += 1
        yield " ".join(header).rstrip(";").strip(), statements


def statement_parts(text):
    words = text.split()
    if words[0] == "+":
        words = words[1:]
    layer = words[1]
    rest = " ".join(words[2:])
    points = []
    end = 0
    for match in POINT.finditer(rest):
        x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
        y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
        end = match.end()
    return layer, points, rest[end:].strip()


def segments(points):
    return zip(points, points[1:])


# TOP

def read_top(lines, macro):
    start, end = section(lines, "COMPONENTS")
    masters = {}
    placed = {}
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        masters[def_name(words[1])] = words[2]
        if words[2] == macro:
            where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not where:
                raise InputError(f"{words[1]} is not placed")
            placed[def_name(words[1])] = (int(where.group(1)), int(where.group(2)), where.group(3))
    if not placed:
        raise InputError(f"no instance of {macro} in the top")
    start, end = section(lines, "NETS")
    nets = {}
    for header, statements in net_records(lines, start, end):
        name = def_name(header.split()[1])
        pins = [(def_name(owner), def_name(pin)) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", header)]
        use = re.search(r"\+ USE (\w+)", header)
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "statements": statements}
    return masters, placed, nets


def net_terminals(name, nets, masters, pin_nets):
    """Ports and pins at the far ends of a net's buffer and inverter chains."""
    terminals = set()
    seen = {name}
    queue = deque([name])
    while queue:
        for owner, pin in nets[queue.popleft()]["pins"]:
            if owner == "PIN":
                terminals.add(pin)
                continue
            if BUFFER_CELL.match(masters.get(owner, "")) and pin in ("A", "Y"):
                other = pin_nets.get((owner, "Y" if pin == "A" else "A"))
                if other and other not in seen:
                    seen.add(other)
                    queue.append(other)
                continue
            terminals.add(f"{owner}/{pin}")
    return terminals


def net_group(terminals, use):
    if use == "CLOCK":
        return "clock"
    for group, patterns in GROUPS:
        for terminal in sorted(terminals):
            is_port = "/" not in terminal
            for pattern in patterns:
                if (is_port or "/" in pattern) and fnmatch.fnmatchcase(terminal, pattern):
                    return group
    return "other"


# SLICE

def read_slice(lines, layers):
    width, height = (int(value) for value in
                     re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "\n".join(lines[:200])).groups())
    start, end = section(lines, "NETS")
    nets = []
    for header, statements in net_records(lines, start, end):
        kept = [text for text in statements if statement_parts(text)[0] in layers]
        kept = [text for text in kept if keep_statement(text, layers)]
        if kept:
            ports = [def_name(pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", header) if owner == "PIN"]
            use = re.search(r"\+ USE (\w+)", header)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
            nets.append({"name": header.split()[1], "ports": ports, "use": use.group(1) if use else "SIGNAL",
                         "rule": rule.group(1) if rule else None, "statements": kept})
    start, end = section(lines, "SPECIALNETS")
    stripes = defaultdict(list)
    for header, statements in net_records(lines, start, end):
        for text in statements:
            words = text.split()
            layer = words[2] if words[0] == "+" else words[1]
            if layer not in layers:
                continue
            stripe = re.search(rf"{layer} (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$", text)
            if stripe and int(stripe.group(1)) > 0:
                x1, y1 = int(stripe.group(3)), int(stripe.group(4))
                x2 = x1 if stripe.group(5) == "*" else int(stripe.group(5))
                y2 = y1 if stripe.group(6) == "*" else int(stripe.group(6))
                stripes[header.split()[1]].append((layer, stripe.group(1), stripe.group(2), x1, y1, x2, y2))
    return width, height, nets, stripes


def keep_statement(text, layers):
    """Wires and patches on the layers, and vias whose both metals are there."""
    layer, points, tail = statement_parts(text)
    if tail.startswith("RECT") or len(points) > 1:
        return True
    via = re.match(r"VIA(\d)(\d)$", tail)
    return bool(via) and f"M{via.group(1)}" in layers and f"M{via.group(2)}" in layers


def moved_statement(text, placement, first):
    words = text.split()
    if words[0] == "+":
        words = words[1:]
    layer = words[1]
    taper = " TAPER" if "TAPER" in words[:3] else ""
    _, points, tail = statement_parts(text)
    moved = " ".join(f"( {x} {y} )" for x, y in (placement.point(x, y) for x, y in points))
    patch = RECT.match(tail)
    if patch:
        x1, y1, x2, y2 = placement.offsets(*(int(value) for value in patch.groups()))
        tail = f"RECT ( {x1} {y1} {x2} {y2} )"
    return f"      {'+ ROUTED' if first else 'NEW'} {layer}{taper} {moved} {tail}".rstrip()


# LEF

def slice_lef(text, layers):
    """The slice's view less its blockages and power shapes on the layers."""
    kept = []
    in_block = False
    in_power = False
    layer = None
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_block = True
        elif words[:2] in (["PIN", "VDD"], ["PIN", "VSS"]):
            in_power = True
        elif words[:2] in (["END", "VDD"], ["END", "VSS"]) or (in_block and words == ["END"]):
            in_block = in_power = False
            layer = None
        elif (in_block or in_power) and words[:1] == ["LAYER"]:
            layer = words[1]
            if in_block and layer in layers:
                continue
        if (in_block or in_power) and layer in layers and words[:1] in (["RECT"], ["POLYGON"]):
            continue
        kept.append(line)
    return "\n".join(kept)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the top's routed DEF that also holds the slices' own wires on the upper "
                    "layers, each slice net a net of its own, and a view of the slice without blockages there.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--macro", default="wdec_slice")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--over-length", type=float, default=1.0,
                        help="wire length over a slice, in um, from which a top net counts as running over it")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-nets", required=True, help="table of the top's nets over the slices")
    parser.add_argument("--out-ports", required=True, help="table of slice nets on the slice's ports")
    arguments = parser.parse_args()
    layers = set(arguments.layers)

    try:
        with open(arguments.top_def) as handle:
            top_lines = handle.read().split("\n")
        with open(arguments.slice_def) as handle:
            slice_lines = handle.read().split("\n")
        with open(arguments.slice_lef) as handle:
            lef_text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(top_lines[:50]))
        slice_units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(slice_lines[:50]))
        if not units or not slice_units or units.group(1) != slice_units.group(1):
            raise InputError("the two DEFs must give the same database units")
        per_micron = int(units.group(1))
        masters, placed, top_nets = read_top(top_lines, arguments.macro)
        width, height, slice_nets, stripes = read_slice(slice_lines, layers)
    except (OSError, InputError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    placements = {name: Placement(x, y, orient, width, height) for name, (x, y, orient) in placed.items()}

    # TOP NETS OVER THE SLICES
    pin_nets = {pin: name for name, net in top_nets.items() for pin in net["pins"]}
    over = []
    for name, net in top_nets.items():
        lengths = defaultdict(int)
        instances = set()
        for text in net["statements"]:
            layer, points, _ = statement_parts(text)
            for (x1, y1), (x2, y2) in segments(points):
                for instance, placement in placements.items():
                    length = placement.inside_length(x1, y1, x2, y2)
                    if length:
                        lengths[layer] += length
                        instances.add(instance)
        if sum(lengths.values()) >= arguments.over_length * per_micron:
            group = net_group(net_terminals(name, top_nets, masters, pin_nets), net["use"])
            over.append((name, group, sorted(instances), dict(lengths)))
    over_layers = sorted({layer for _, _, _, lengths in over for layer in lengths})
    with open(arguments.out_nets, "w") as handle:
        handle.write("\t".join(["net", "group", "slices"] + [f"{layer}_um" for layer in over_layers]) + "\n")
        for name, group, instances, lengths in sorted(over):
            handle.write("\t".join([name, group, ",".join(instances)] +
                                   [f"{lengths.get(layer, 0) / per_micron:.3f}" for layer in over_layers]) + "\n")

    # SLICE NETS IN THE TOP
    # Each slice net becomes a net of the top, named after its instance, with
    # a port of no shape: the extraction takes a net without any pin as
    # grounded metal and lists no coupling to it. A net on a slice port is the
    # top net's own metal through the pin, so it is listed for the summary to
    # leave out.
    added = []
    ports = []
    for instance in sorted(placements):
        placement = placements[instance]
        for net in slice_nets:
            name = f"{instance}/{net['name']}"
            header = f"    - {name} + USE {net['use']}"
            if net["rule"]:
                header += f" + NONDEFAULTRULE {net['rule']}"
            added.append(header)
            for index, text in enumerate(net["statements"]):
                added.append(moved_statement(text, placement, index == 0))
            added[-1] += " ;"
            for port in net["ports"]:
                top_net = pin_nets.get((instance, port))
                if top_net:
                    ports.append((def_name(name), top_net))
    with open(arguments.out_ports, "w") as handle:
        handle.write("slice_net\ttop_net\n")
        for slice_net, top_net in ports:
            handle.write(f"{slice_net}\t{top_net}\n")

    # SLICE POWER IN THE TOP
    # The slice's power wires on the layers join the top's supply nets of the
    # same name, since the view loses its power shapes there.
    special_start, special_end = section(top_lines, "SPECIALNETS")
    supply_lines = {}
    for supply in stripes:
        supply_lines[supply] = next((number for number in range(special_start, special_end)
                                     if top_lines[number].split()[:2] == ["-", supply]), None)
        if supply_lines[supply] is None:
            print(f"FAIL input: the top has no supply net {supply}")
            return 1
    out_lines = top_lines[:]
    # From the last supply up, so that the line numbers hold.
    for supply in sorted(stripes, key=lambda supply: -supply_lines[supply]):
        number = supply_lines[supply]
        while not out_lines[number].rstrip().endswith(";"):
            number += 1
        new_lines = [out_lines[number].rstrip()[:-1].rstrip()]
        for instance in sorted(placements):
            placement = placements[instance]
            for layer, layer_width, shape, x1, y1, x2, y2 in stripes[supply]:
                (ax, ay), (bx, by) = placement.point(x1, y1), placement.point(x2, y2)
                new_lines.append(f"      NEW {layer} {layer_width} + SHAPE {shape} ( {ax} {ay} ) ( {bx} {by} )")
        new_lines[-1] += " ;"
        out_lines[number:number + 1] = new_lines

    added_names = [line.split()[1] for line in added if line.startswith("    - ")]
    pins_start = next(number for number, line in enumerate(out_lines) if line.startswith("PINS "))
    pins_end = out_lines.index("END PINS", pins_start)
    out_lines[pins_start] = f"PINS {int(out_lines[pins_start].split()[1]) + len(added_names)} ;"
    out_lines[pins_end:pins_end] = [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL ;"
                                    for name in added_names]

    nets_start = next(number for number, line in enumerate(out_lines) if line.startswith("NETS "))
    nets_end = out_lines.index("END NETS", nets_start)
    count = int(out_lines[nets_start].split()[1])
    out_lines[nets_start] = f"NETS {count + len(slice_nets) * len(placements)} ;"
    out_lines[nets_end:nets_end] = added
    with open(arguments.out_def, "w") as handle:
        handle.write("\n".join(out_lines))
    with open(arguments.out_lef, "w") as handle:
        handle.write(slice_lef(lef_text, layers))

    statements = sum(len(net["statements"]) for net in slice_nets) * len(placements)
    print(f"slice wires: {len(slice_nets)} slice nets on {' '.join(sorted(layers))} in each of {len(placements)} "
          f"slices, {statements} wires, vias and patches; {sum(len(shapes) for shapes in stripes.values())} "
          f"power wires a slice; {len(over)} top nets over the slices; {len(ports)} slice nets on ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
