import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
    """,
    re.X | re.S,
)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bits, source bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            excerpt = text[position:position + 40].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot read '{excerpt}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected '{wanted}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz" else list(f"{int(digit, 16):04b}")
    elif base == "d" and digits.isdigit():
        bits = list(f"{int(digits):b}")
    else:
        raise NetlistError(f"constant {text} is not supported")
    width = int(size) if size else len(bits)
    bits = ["0"] * (width - len(bits)) + bits if len(bits) < width else bits[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_expression(reader, module):
    kind, value, _ = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += read_expression(reader, module)
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "number":
        reader.take()
        if "'" not in value:
            reader.fail(f"unsized constant {value} in a connection")
        return constant_bits(value)
    if kind == "name":
        reader.take()
        if reader.peek()[1] != "[":
            return module.bits(value)
        reader.take("[")
        msb = int(reader.take(kind="number")[1])
        lsb = msb
        if reader.peek()[1] == ":":
            reader.take(":")
            lsb = int(reader.take(kind="number")[1])
        reader.take("]")
        step = -1 if msb >= lsb else 1
        return [(value, index) for index in range(msb, lsb + step, step)]
    reader.fail(f"unexpected '{value}' in an expression")


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    msb = int(reader.take(kind="number")[1])
    reader.take(":")
    lsb = int(reader.take(kind="number")[1])
    reader.take("]")
    return (msb, lsb)


def read_module(reader):
    reader.take("module")
    module = Module(reader.take(kind="name")[1], [])
    if reader.peek()[1] == "#":
        reader.fail("parameterized modules are not supported")
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            if reader.peek()[1] in ("input", "output", "inout"):
                reader.fail("ANSI port declarations are not supported")
            module.ports.append(reader.take(kind="name")[1])
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while True:
        kind, value, line = reader.peek()
        if value == "endmodule":
            reader.take()
            return module
        if value in ("input", "output", "inout", "wire"):
            reader.take()
            if reader.peek()[1] == "wire":
                reader.take()
            bounds = read_range(reader)
            while True:
                name = reader.take(kind="name")[1]
                if value != "wire":
                    module.directions[name] = value
                if bounds:
                    module.ranges[name] = bounds
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if value == "assign":
            reader.take()
            target = read_expression(reader, module)
            reader.take("=")
            source = read_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.path}:{line}: assign of {len(source)} bits to {len(target)}")
            module.assigns.append((target, source))
            continue
        if kind == "name":
            cell = reader.take()[1]
            if reader.peek()[1] == "#":
                reader.fail(f"parameters on instance of {cell} are not supported")
            instance = Instance(cell, reader.take(kind="name")[1], {})
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take(kind="name")[1]
                reader.take("(")
                instance.pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader, module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)
            continue
        reader.fail(f"unexpected '{value}'")


def read_netlist(path):
    text = open(path).read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
