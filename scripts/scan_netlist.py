import re
from collections import defaultdict

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
DECLARATION_WORDS = {"wire", "reg", "logic", "bit", "var", "signed", "unsigned", "tri", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    return TOKEN.findall(strip_comments(text))


def module_spans(tokens):
    start = None
    for index, token in enumerate(tokens):
        if token in ("module", "macromodule") and start is None:
            start = index
        elif token == "endmodule" and start is not None:
            yield tokens[start:index]
            start = None


# PORT DIRECTIONS OF MODELS
# Cell models and macro models, in either header style, give only names,
# directions and widths.

def read_port_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        text = re.sub(r"\btable\b.*?\bendtable\b", " ", text, flags=re.S)
        for body in module_spans(tokens_of(text)):
            directions[body[1]] = ports_of_model(body)
    return directions


def ports_of_model(body):
    ports = {}
    direction = None
    width = None
    index = 2
    while index < len(body):
        token = body[index]
        if token in DIRECTIONS:
            direction = token
            width = None
        elif token in (";", ")") or token in ("parameter", "localparam"):
            direction = None
        elif direction and token == "[":
            close = body.index("]", index)
            width = parse_range(body[index + 1:close])
            index = close
        elif direction and token == "=":
            while index < len(body) and body[index] not in (",", ";", ")"):
                index += 1
            continue
        elif direction and token not in DECLARATION_WORDS and token != "," and is_name(token):
            ports[token] = (direction, width)
        index += 1
    return ports


def is_name(token):
    return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None


def parse_range(tokens):
    text = "".join(tokens)
    match = re.fullmatch(r"(-?\d+):(-?\d+)", text)
    if not match:
        raise NetlistError(f"range [{text}] is not a pair of numbers")
    return int(match.group(1)), int(match.group(2))


def bits_of_range(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# STRUCTURAL NETLIST

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}            # pin name -> bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}           # name -> (direction, width)
        self.widths = {}          # every declared bus
        self.instances = []
        self.assigns = []         # (target bits, source bits)

    def port_bits(self, name):
        direction, width = self.ports[name]
        return bits_of_range(name, width)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        for body in module_spans(tokens_of(text)):
            module = parse_module(body, path)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules


def parse_module(body, path):
    module = Module(body[1])
    index = 2
    if body[index] == "(":
        close = body.index(")", index)
        module.port_order = [token for token in body[index + 1:close] if token != ","]
        index = close + 1
    if body[index] != ";":
        raise NetlistError(f"{path}: module {module.name} has a header that is not a plain port list")
    index += 1
    while index < len(body):
        end = statement_end(body, index)
        statement = body[index:end]
        index = end + 1
        if not statement:
            continue
        head = statement[0]
        if head in DIRECTIONS or head in DECLARATION_WORDS:
            declare(module, statement)
        elif head == "assign":
            split = statement.index("=")
            target = expression_bits(module, statement[1:split], path)
            source = expression_bits(module, statement[split + 1:], path)
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
            module.assigns.append((target, source))
        elif is_name(head):
            module.instances.append(parse_instance(module, statement, path))
        else:
            raise NetlistError(f"{path}: cannot read statement starting '{' '.join(statement[:6])}'")
    return module


def statement_end(body, index):
    depth = 0
    while index < len(body):
        token = body[index]
        if token in "({":
            depth += 1
        elif token in ")}":
            depth -= 1
        elif token == ";" and depth == 0:
            return index
        index += 1
    return index


def declare(module, statement):
    direction = statement[0] if statement[0] in DIRECTIONS else None
    width = None
    index = 1
    while index < len(statement):
        token = statement[index]
        if token == "[":
            close = statement.index("]", index)
            width = parse_range(statement[index + 1:close])
            index = close
        elif token not in DECLARATION_WORDS and token != "," and is_name(token):
            if width is not None:
                module.widths[token] = width
            if direction:
                module.ports[token] = (direction, width)
        index += 1


def parse_instance(module, statement, path):
    cell = statement[0]
    index = 1
    if statement[index] == "#":
        close = matching(statement, index + 1)
        index = close + 1
    instance = Instance(cell, statement[index])
    index += 1
    if statement[index] != "(":
        raise NetlistError(f"{path}: instance {instance.name} of {cell} has no connection list")
    close = matching(statement, index)
    inner = statement[index + 1:close]
    position = 0
    while position < len(inner):
        if inner[position] == ",":
            position += 1
            continue
        if inner[position] != ".":
            raise NetlistError(f"{path}: instance {instance.name} connects by position")
        pin = inner[position + 1]
        open_index = position + 2
        end = matching(inner, open_index)
        instance.pins[pin] = expression_bits(module, inner[open_index + 1:end], path)
        position = end + 1
    return instance


def matching(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] in "({":
            depth += 1
        elif tokens[position] in ")}":
            depth -= 1
            if depth == 0:
                return position
    raise NetlistError("unbalanced brackets")


def expression_bits(module, tokens, path):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for part in split_top_level(tokens[1:-1]):
            bits.extend(expression_bits(module, part, path))
        return bits
    if len(tokens) == 1 and "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return bits_of_range(name, module.widths.get(name))
    if tokens[1] == "[" and tokens[-1] == "]":
        inner = tokens[2:-1]
        if len(inner) == 1:
            return [f"{name}[{inner[0]}]"]
        return bits_of_range(name, parse_range(inner))
    raise NetlistError(f"{path}: cannot read expression '{' '.join(tokens)}' in {module.name}")


def split_top_level(tokens):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        text = "".join("xxx" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return ["'" + bit for bit in text]


# CONNECTIVITY

class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.loads = defaultdict(list)     # net -> [(instance, pin bit)]
        self.drivers = {}                  # net -> (instance, pin bit)
        self.outputs = defaultdict(dict)   # instance name -> pin bit -> net
        self.inputs = defaultdict(dict)
        self.unknown_cells = set()
        for instance in module.instances:
            ports = directions.get(instance.cell)
            if ports is None and not instance.pins:
                continue
            if ports is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, width = ports[pin]
                names = bits_of_range(pin, width)
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}: pin {pin} of {instance.cell} takes {len(names)} bits, given {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    if net.startswith("'"):
                        continue
                    if direction == "output":
                        self.drivers[net] = (instance, pin_bit)
                        self.outputs[instance.name][pin_bit] = net
                    else:
                        self.loads[net].append((instance, pin_bit))
                        self.inputs[instance.name][pin_bit] = net
        for number, (target, source) in enumerate(module.assigns):
            for target_bit, source_bit in zip(target, source):
                alias = Instance("assign", f"assign {number} {target_bit}")
                if not source_bit.startswith("'"):
                    self.loads[source_bit].append((alias, "A"))
                self.drivers[target_bit] = (alias, "Y")
                self.outputs[alias.name]["Y"] = target_bit
                self.inputs[alias.name]["A"] = source_bit
