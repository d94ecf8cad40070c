#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
from check_floorplan import ParseError  # noqa: E402

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
REQUIRED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")
SHAPE_POINTS = {"RECT": (2, 2), "POLYGON": (3, None), "VIA": (1, None)}
SHOWN = 10


# DEF STATEMENTS
# The file is read a line at a time. Every statement of the compared
# sections is handed on as its list of tokens, and other sections are
# skipped whole.

def statements(path):
    section, declared, count, fields, start = None, 0, 0, [], 0
    skipping, ended, seen = None, False, set()
    try:
        stream = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#") or ended:
                continue
            if skipping:
                if tokens[:2] == ["END", skipping]:
                    skipping = None
                continue

            # section boundaries
            if not fields:
                if section is None and len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit():
                    if tokens[0] in SECTIONS:
                        if tokens[0] in seen:
                            raise ParseError(f"{path}:{number}: a second {tokens[0]} section")
                        section, declared, count = tokens[0], int(tokens[1]), 0
                        seen.add(section)
                    else:
                        skipping = tokens[0]
                    continue
                if section is None and tokens[0] == "PROPERTYDEFINITIONS":
                    skipping = tokens[0]
                    continue
                if section is None and tokens == ["END", "DESIGN"]:
                    ended = True
                    continue
                if section is not None and tokens == ["END", section]:
                    if count != declared:
                        raise ParseError(f"{path}: {section} declares {declared} items and holds {count}")
                    section = None
                    continue

            # statement tokens
            ends = tokens[-1].endswith(";")
            if ends:
                last = tokens.pop()[:-1]
                if last:
                    tokens.append(last)
            if ";" in tokens:
                raise ParseError(f"{path}:{number}: more than one statement on the line")
            if not fields:
                start = number
                if section is not None and tokens[:1] != ["-"]:
                    raise ParseError(f"{path}:{number}: cannot read '{line.strip()[:60]}' in {section}")
            fields.extend(tokens)
            if ends:
                if section is not None:
                    count += 1
                yield section, fields, start
                fields = []
    if fields or section is not None:
        raise ParseError(f"{path}: ends inside {section or 'a statement'} (from line {start})")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, so the file may be cut short")
    missing = [name for name in REQUIRED if name not in seen]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)} section")


# The floorplan check's readers take the text of a section. An empty
# section is left out, because they look for its END after the header line.
def section_text(section, items):
    if not items:
        return ""
    body = "".join(" ".join(fields) + " ;\n" for fields in items)
    return f"{section} {len(items)} ;\n{body}END {section}\n"


# NETS
# The top of a net statement is checked here, so that nothing in it is
# skipped unread. Wiring is left to the floorplan check's reader, which
# rejects every token that it does not know inside a path.

def net_parts(fields, section):
    name = floorplan.unescape(fields[1])
    connections, attributes = [], []
    index, count = 2, len(fields)
    while index < count and fields[index] == "(":
        try:
            stop = fields.index(")", index)
        except ValueError:
            raise ParseError(f"{section} {name}: a connection has no ')'")
        if stop - index not in (3, 5):
            raise ParseError(f"{section} {name}: cannot read the connection '{' '.join(fields[index:stop + 1])}'")
        connections.append((fields[index + 1], fields[index + 2]))
        index = stop + 1

    starts = [position for position in range(index, count)
              if fields[position] == "+" and position + 1 < count and fields[position + 1] not in PATH_OPTIONS]
    if index < count and starts[:1] != [index]:
        raise ParseError(f"{section} {name}: cannot read '{' '.join(fields[index:index + 6])}'")
    for start, stop in zip(starts, starts[1:] + [count]):
        keyword = fields[start + 1]
        if keyword in floorplan.PATH_STARTS or keyword == "SHIELD":
            continue
        if keyword in SHAPE_POINTS:
            check_shape(fields, start, stop, name, section)
        elif keyword in ("SUBNET", "VPIN"):
            raise ParseError(f"{section} {name}: {keyword} is not read")
        else:
            attributes.append(tuple(fields[start + 1:stop]))
    return name, frozenset(connections), tuple(sorted(attributes))


def check_shape(fields, start, stop, name, section):
    keyword = fields[start + 1]
    index = start + 3
    if keyword == "VIA" and index < stop and fields[index] in floorplan.ORIENTATIONS:
        index += 1
    if keyword != "VIA" and fields[index:index + 2] == ["+", "MASK"]:
        index += 3
    points = 0
    while index + 3 < stop and fields[index] == "(" and fields[index + 3] == ")":
        points += 1
        index += 4
    fewest, most = SHAPE_POINTS[keyword]
    if index != stop or points < fewest or (most and points > most):
        raise ParseError(f"{section} {name}: cannot read '+ {' '.join(fields[start + 1:stop])[:80]}'")


# A shape is keyed by its rectangles in database units, so that a wire and
# a rectangle of the same metal compare equal. A via keeps every layer.
def shape_key(shapes, scale):
    return tuple(sorted((layer, round(left * scale), round(bottom * scale), round(right * scale), round(top * scale))
                        for layer, left, bottom, right, top in shapes))


def describe(key, scale):
    def point(x, y):
        return f"({x / scale:.3f} {y / scale:.3f})"
    if len(key) == 1:
        layer, left, bottom, right, top = key[0]
        return f"{layer} {point(left, bottom)} {point(right, top)}"
    left = min(rect[1] for rect in key)
    bottom = min(rect[2] for rect in key)
    right = max(rect[3] for rect in key)
    top = max(rect[4] for rect in key)
    layers = "/".join(dict.fromkeys(rect[0] for rect in key))
    return f"via {layers} at {point((left + right) / 2, (bottom + top) / 2)}"


# LAYOUT
# One DEF read as a stream. Components, pins, rows and the special shapes
# are kept. Each signal net is handed to on_net as soon as it is read, and
# where nets is given, only the nets named in it.

def read_layout(path, tech, on_net, nets=None):
    layout = {"path": path, "header": {}, "rows": [], "components": {}, "pins": {},
              "special": collections.Counter(), "special_nets": {}, "scale": None}
    vias_defined, rules_defined, vias, rules = [], [], None, None
    for section, fields, line in statements(path):
        if section is None:
            read_header(layout, fields)
        elif section == "VIAS":
            vias_defined.append(fields)
        elif section == "NONDEFAULTRULES":
            rules_defined.append(fields)
        elif section == "COMPONENTS":
            read_component(layout, fields, line)
        elif section == "PINS":
            name = floorplan.unescape(fields[1])
            if name in layout["pins"]:
                raise ParseError(f"{path}:{line}: pin {name} appears twice")
            layout["pins"][name] = tuple(fields[2:])
        else:
            special = section == "SPECIALNETS"
            if not special and nets is not None and floorplan.unescape(fields[1]) not in nets:
                continue
            if vias is None:
                if layout["scale"] is None:
                    raise ParseError(f"{path}: no UNITS before the nets")
                vias = dict(tech["vias"])
                vias.update(floorplan.def_vias(section_text("VIAS", vias_defined), layout["scale"]))
                rules = floorplan.def_rules(section_text("NONDEFAULTRULES", rules_defined), layout["scale"])
            name, connections, attributes = net_parts(fields, section)
            keys = [shape_key(item[2], layout["scale"])
                    for item in floorplan.statement_wiring(fields, special, layout["scale"], tech, vias, rules)]
            if special:
                if name in layout["special_nets"]:
                    raise ParseError(f"{path}:{line}: special net {name} appears twice")
                layout["special_nets"][name] = (connections, attributes)
                layout["special"].update((name, key) for key in keys)
            else:
                on_net(name, connections, attributes, frozenset(keys), line)

    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in layout["header"]:
            raise ParseError(f"{path}: no {keyword}")
    if not layout["rows"]:
        raise ParseError(f"{path}: no ROW")
    return layout


def read_header(layout, fields):
    keyword = fields[0]
    if keyword == "ROW":
        layout["rows"].append(tuple(fields))
    elif keyword in ("DESIGN", "UNITS", "DIEAREA"):
        layout["header"][keyword] = tuple(fields)
        if keyword == "UNITS":
            if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) != 4 or not fields[3].isdigit():
                raise ParseError(f"{layout['path']}: cannot read '{' '.join(fields)}'")
            layout["scale"] = float(fields[3])


def read_component(layout, fields, line):
    name, master = fields[1], fields[2] if len(fields) > 2 else None
    if master is None or name in layout["components"]:
        raise ParseError(f"{layout['path']}:{line}: cannot read component '{' '.join(fields[:4])}'")
    status, place, orient, others = None, None, None, []
    index = 3
    while index < len(fields):
        if fields[index] != "+" or index + 1 == len(fields):
            raise ParseError(f"{layout['path']}:{line}: cannot read component {name} at '{fields[index]}'")
        keyword = fields[index + 1]
        if keyword in PLACEMENTS:
            group = fields[index + 2:index + 7]
            if len(group) < 5 or group[0] != "(" or group[3] != ")" or group[4] not in floorplan.ORIENTATIONS:
                raise ParseError(f"{layout['path']}:{line}: cannot read the placement of {name}")
            status, place, orient = keyword, (int(group[1]), int(group[2])), group[4]
            index += 7
        else:
            stop = index + 2
            while stop < len(fields) and fields[stop] != "+":
                stop += 1
            if keyword == "UNPLACED":
                status = keyword
            else:
                others.append(tuple(fields[index + 1:stop]))
            index = stop
    layout["components"][name] = (master, status, place, orient, tuple(sorted(others)))


# SRAM PINS
# The pins of every SRAM on the pin layer, with the net that the special
# nets connect to each, either through ( * PIN ) or by instance.

def sram_pins(layout, macros, pattern, layer):
    scale = layout["scale"]
    wanted = {}
    for net, (connections, attributes) in layout["special_nets"].items():
        for instance, pin in connections:
            if instance != "PIN":
                wanted.setdefault((instance, pin), set()).add(net)
    pins, instances = [], 0
    for name, (master, status, place, orient, others) in layout["components"].items():
        if not fnmatch.fnmatch(master, pattern):
            continue
        macro = macros.get(master)
        if macro is None or macro["width"] is None:
            raise ParseError(f"no LEF gives {master} with its size ({name})")
        if place is None:
            raise ParseError(f"{name} ({master}) is not placed")
        instances += 1
        component = {"x": place[0] / scale, "y": place[1] / scale, "orient": orient}
        for pin_name, pin in macro["pins"].items():
            nets = wanted.get(("*", pin_name), set()) | wanted.get((name, pin_name), set())
            for net in nets:
                for shape in pin["shapes"]:
                    if shape[0] == layer:
                        pins.append((net, name, pin_name, floorplan.instance_rect(component, macro, shape[1:])))
    if instances == 0:
        raise ParseError(f"no instance of {pattern} in {layout['path']}")
    return instances, pins


def judge_added(net, key, layer, pins, scale):
    if len(key) != 1:
        return "an added via"
    shape_layer, *rect = key[0]
    if shape_layer != layer:
        return f"added on {shape_layer}"
    rect = [value / scale for value in rect]
    if any(pin_net == net and floorplan.contains(pin_rect, rect) for pin_net, instance, pin, pin_rect in pins):
        return None
    for pin_net, instance, pin, pin_rect in pins:
        if pin_net != net and floorplan.overlaps(pin_rect, rect):
            return f"on the {pin} pin of {instance}, net {pin_net}"
    return "outside every SRAM pin of its net"


# COMPARISON

class Differences:
    def __init__(self):
        self.kinds = collections.OrderedDict()

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(items) for items in self.kinds.values())

    def print(self):
        for kind, items in self.kinds.items():
            print(f"{kind}: {len(items)} difference{'s' if len(items) != 1 else ''}")
            for text in items[:SHOWN]:
                print(f"  {text}")
            if len(items) > SHOWN:
                print(f"  and {len(items) - SHOWN} more")


# SIGNAL NETS
# The old routing of a net is kept as the hash and size of its set of
# shapes, to hold tens of thousands of nets in little memory. The shapes of
# the first nets that differ are read again from the old layout to be shown.

class NetComparison:
    def __init__(self, differences):
        self.differences = differences
        self.old = {}
        self.compared = 0
        self.rerouted = []
        self.shown = {}

    def keep(self, name, connections, attributes, routing, line):
        if name in self.old:
            raise ParseError(f"net {name} appears twice in the old layout (line {line})")
        self.old[name] = (connections, attributes, hash(routing), len(routing))

    def check(self, name, connections, attributes, routing, line):
        old = self.old.pop(name, None)
        if old is None:
            self.differences.add("signal nets", f"{name} only in the new layout")
            return
        self.compared += 1
        old_connections, old_attributes, old_hash, old_size = old
        if connections != old_connections:
            gone = sorted(old_connections - connections)
            added = sorted(connections - old_connections)
            self.differences.add("signal nets", f"{name}: connections differ, "
                                 f"{len(gone)} only in old{' (' + ' '.join(gone[0]) + ')' if gone else ''}, "
                                 f"{len(added)} only in new{' (' + ' '.join(added[0]) + ')' if added else ''}")
        if attributes != old_attributes:
            self.differences.add("signal nets", f"{name}: attributes differ "
                                 f"({' '.join(map(' '.join, old_attributes))} against {' '.join(map(' '.join, attributes))})")
        if (hash(routing), len(routing)) != (old_hash, old_size):
            self.rerouted.append((name, old_size, len(routing)))
            if len(self.shown) < SHOWN:
                self.shown[name] = routing

    def finish(self, old_path, tech, scale):
        for name in sorted(self.old):
            self.differences.add("signal nets", f"{name} only in the old layout")
        if not self.rerouted:
            return
        old_routing = {}
        read_layout(old_path, tech, lambda name, connections, attributes, routing, line:
                    old_routing.__setitem__(name, routing), set(self.shown))
        for name, old_size, new_size in self.rerouted:
            text = f"{name}: routing differs, {old_size} shapes in old and {new_size} in new"
            if name in self.shown:
                gone = sorted(old_routing[name] - self.shown[name])
                added = sorted(self.shown[name] - old_routing[name])
                text = f"{name}: routing differs, {len(gone)} {'shape' if len(gone) == 1 else 'shapes'} only in old"
                text += f" (first {describe(gone[0], scale)})" if gone else ""
                text += f", {len(added)} only in new"
                text += f" (first {describe(added[0], scale)})" if added else ""
            self.differences.add("signal nets", text)


def compare_tables(kind, old, new, differences, explain):
    for name in sorted(old.keys() - new.keys()):
        differences.add(kind, f"{name} only in the old layout")
    for name in sorted(new.keys() - old.keys()):
        differences.add(kind, f"{name} only in the new layout")
    for name in sorted(old.keys() & new.keys()):
        if old[name] != new[name]:
            differences.add(kind, f"{name}: {explain(old[name], new[name])}")


def explain_component(old, new, scale):
    labels = ("master", "status", "place", "orientation", "other attributes")
    changes = []
    for label, before, after in zip(labels, old, new):
        if before == after:
            continue
        if label == "place" and before and after:
            changes.append(f"moved from ({before[0] / scale:.3f} {before[1] / scale:.3f}) "
                           f"to ({after[0] / scale:.3f} {after[1] / scale:.3f})")
        else:
            changes.append(f"{label} {before} to {after}")
    return ", ".join(changes)


def main():
    parser = argparse.ArgumentParser(
        description="Pass only if the new DEF differs from the old one by supply shapes added inside the SRAMs' pins.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram*", help="master name pattern of the SRAMs")
    parser.add_argument("--layer", default="M4", help="the SRAMs' supply pin layer")
    arguments = parser.parse_args()

    differences = Differences()
    try:
        macros = floorplan.read_lef(arguments.lef)
        tech = floorplan.read_tech(arguments.lef)
        if not tech["layers"]:
            raise ParseError("no technology LEF among the LEF files")

        # OLD LAYOUT
        nets = NetComparison(differences)
        old = read_layout(arguments.old, tech, nets.keep)
        old_count = len(nets.old)

        # NEW LAYOUT
        new = read_layout(arguments.new, tech, nets.check)
        nets.finish(arguments.old, tech, old["scale"])
        instances, pins = sram_pins(new, macros, arguments.macro, arguments.layer)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"metal only: cannot read the layouts: {error}")
        print("metal only: FAIL")
        return 1

    scale = new["scale"]
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if old["header"][keyword] != new["header"][keyword]:
            differences.add("header", f"{' '.join(old['header'][keyword])} against {' '.join(new['header'][keyword])}")
    old_rows, new_rows = collections.Counter(old["rows"]), collections.Counter(new["rows"])
    for row in sorted((old_rows - new_rows).elements()):
        differences.add("rows", f"{' '.join(row[:2])} only in the old layout")
    for row in sorted((new_rows - old_rows).elements()):
        differences.add("rows", f"{' '.join(row[:2])} only in the new layout")
    compare_tables("pins", old["pins"], new["pins"], differences, lambda before, after: "placement or shapes differ")
    compare_tables("components", old["components"], new["components"], differences,
                   lambda before, after: explain_component(before, after, scale))
    compare_tables("special nets", old["special_nets"], new["special_nets"], differences,
                   lambda before, after: "connections or attributes differ")

    # SPECIAL SHAPES
    removed = old["special"] - new["special"]
    added = new["special"] - old["special"]
    for net, key in sorted(removed.elements()):
        differences.add("removed special shapes", f"{net} {describe(key, scale)}")
    accepted = 0
    for net, key in sorted(added.elements()):
        fault = judge_added(net, key, arguments.layer, pins, scale)
        if fault is None:
            accepted += 1
        else:
            differences.add("refused special shapes", f"{net} {describe(key, scale)}: {fault}")

    print(f"metal only: old {arguments.old}")
    print(f"metal only: new {arguments.new}")
    print(f"compared: {len(new['components'])} components, {len(new['pins'])} pins, {len(new['rows'])} rows, "
          f"{nets.compared} of {old_count} signal nets, {sum(old['special'].values())} special shapes")
    print(f"added: {sum(added.values())} special shapes, {accepted} accepted inside an {arguments.layer} pin "
          f"of their own net on {instances} instances of {arguments.macro}")
    differences.print()
    if differences.count():
        print("metal only: FAIL")
        return 1
    print("metal only: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
