import gzip
import re

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


# pin directions of every cell, and the names of the cells that hold state
def liberty_cells(paths):
    directions = {}
    sequential = set()
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                words = line.split("(", 1)
                keyword = words[0].strip()
                if keyword == "cell":
                    cell = words[1].split(")")[0].strip().strip('"')
                    directions[cell] = {}
                    pin = None
                elif keyword in ("pin", "bus") and cell:
                    pin = words[1].split(")")[0].strip().strip('"')
                elif keyword in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell:
                    sequential.add(cell)
                elif "direction" in line and cell and pin and pin not in directions[cell]:
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match:
                        directions[cell][pin] = match.group(1)
    return directions, sequential


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


# the bits of a connection, most significant first
def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace("_", "")
        return ["1'b" + digit for digit in digits.rjust(int(constant.group(1)), "0")]
    constant = re.fullmatch(r"(\d+)'[hH]([0-9a-fA-F_]+)", expression)
    if constant:
        value = int(constant.group(2).replace("_", ""), 16)
        width = int(constant.group(1))
        return ["1'b" + str((value >> bit) & 1) for bit in reversed(range(width))]
    name = net_name(expression)
    ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if ranged:
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def pin_bits(pin, bits):
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(net_name(match.group(1)))
            for statement in match.group(2).split(";"):
                read_statement(module, statement)
            modules[module.name] = module
    return modules


def read_statement(module, statement):
    statement = statement.strip()
    if not statement:
        return
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, high, low, names = declaration.groups()
        for name in names.split(","):
            name = net_name(name)
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind in ("input", "output", "inout"):
                bits = expand(name, module.widths)
                for bit in bits:
                    module.ports[bit] = kind
        return
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=", 1)
        module.aliases += zip(expand(left, module.widths), expand(right, module.widths))
        return
    instance = STATEMENT.match(statement)
    if not instance:
        return
    cell, name, body = instance.groups()
    pins = {}
    for pin, expression in connections(body):
        pins.update(pin_bits(pin, expand(expression, module.widths)))
    module.instances.append((net_name(cell), net_name(name), pins))


def connections(body):
    result = []
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return result
        open_paren = body.find("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        for end in range(open_paren, len(body)):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        result.append((pin, body[open_paren + 1:end]))
        index = end + 1


def direction_of(directions, cell, pin):
    pins = directions.get(cell, {})
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


# drivers and loads of every net of one flat module
class Graph:

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                net = self.find(net)
                kind = direction_of(directions, cell, pin)
                if kind == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif kind in ("input", "inout"):
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right
