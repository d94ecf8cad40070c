import gzip
import re


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8", errors="replace") as handle:
                return handle.read()
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")


# DEF

def def_section(text, section, path):
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    statements = [statement.split() for statement in match.group(2).split(";") if statement.strip()]
    for fields in statements:
        if fields[0] != "-" or len(fields) < 3:
            raise LayoutError(f"{path}: cannot read '{' '.join(fields[:6])}' in {section}")
    if len(statements) != int(match.group(1)):
        raise LayoutError(f"{path}: {section} declares {match.group(1)} items and holds {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise LayoutError(f"{path} has no DESIGN or UNITS line")
    statements = def_section(text, "COMPONENTS", path)
    if statements is None:
        raise LayoutError(f"{path} has no COMPONENTS section")
    scale = float(units.group(1))
    rows = []
    for line in re.findall(r"^\s*ROW\s[^;]*;", text, re.M):
        match = re.fullmatch(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise LayoutError(f"{path}: cannot read '{line.strip()}'")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({
            "site": site,
            "x": int(x) / scale,
            "y": int(y) / scale,
            "count_x": int(count_x),
            "count_y": int(count_y),
            "step_x": int(step_x or 0) / scale,
            "step_y": int(step_y or 0) / scale,
        })
    components = [(fields[1], fields[2]) for fields in statements]
    return {"design": design.group(1), "components": components, "rows": rows}


# LEF

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        header = False
        for line in read_text(path).splitlines():
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if kind is None and fields[0] == "PROPERTYDEFINITIONS":
                kind, name = fields[0], fields[0]
            elif kind is None and fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                kind, name, header = fields[0], fields[1], True
                if kind == "MACRO":
                    macros[name] = {"width": None, "height": None, "class": None}
            elif kind and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if kind == "MACRO" and None in macros[name].values():
                    raise LayoutError(f"{path}: macro {name} has no SIZE or CLASS")
                kind = None
            elif kind and fields[0] in ("PIN", "OBS"):
                header = False
            elif kind and header and fields[0] == "SIZE" and len(fields) >= 4:
                size = (float(fields[1]), float(fields[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    macros[name]["width"], macros[name]["height"] = size
            elif kind == "MACRO" and header and fields[0] == "CLASS":
                macros[name]["class"] = " ".join(fields[1:]).rstrip(";").strip()
    return macros, sites
