import gzip
import os
import re
from pathlib import Path

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PROJECT_DIR = Path(__file__).resolve().parents[2]
MACRO_MODELS = {"fakeram_256x64": PROJECT_DIR / "tb/models/fakeram_256x64.sv"}


class ModelError(Exception):
    pass


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = {}
    for suffix, threshold in THRESHOLDS.items():
        for group in LIBRARY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise ModelError(f"no TT Liberty file for {group} {threshold} in {directory}")
            files[(suffix, group)] = found[0]
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as source:
            return source.read()
    return path.read_text()


def group_body(text, start):
    """Returns the text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ModelError("unbalanced braces in a Liberty group")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"((?:[^\"\\]|\\.)*)\"", body, flags=re.S)
    return match.group(1).replace("\\\n", " ") if match else None


def subgroups(body, kind):
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", body):
        yield match.group(1), group_body(body, match.start())


# boolean functions of Liberty

class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ModelError(f"cannot read the function {text!r}")
        self.position = 0
        self.tree = self.alternatives()
        if self.position != len(self.tokens):
            raise ModelError(f"cannot read the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def alternatives(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product(self):
        factors = [self.exclusive()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive(self):
        operands = [self.factor()]
        while self.peek() == "^":
            self.take()
            operands.append(self.factor())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.factor()])
        elif token == "(":
            node = self.alternatives()
            if self.take() != ")":
                raise ModelError("unbalanced parentheses in a Liberty function")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ModelError(f"unexpected {token!r} in a Liberty function")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def names(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1]))

    def value(self, values, node=None):
        node = node or self.tree
        kind, operands = node
        if kind == "pin":
            return values[operands]
        if kind == "constant":
            return operands
        results = [self.value(values, child) for child in operands]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def lookup(name, expression, inputs):
    """Writes the function as a truth table that reads every input once."""
    if not inputs:
        return f"  assign {name} = 1'b{expression.value({})};"
    bits = []
    for index in range(2 ** len(inputs)):
        values = {pin: (index >> position) & 1 for position, pin in enumerate(inputs)}
        bits.append(str(expression.value(values)))
    table = "".join(reversed(bits))
    select = ", ".join(reversed(inputs))
    return f"  assign {name} = {len(bits)}'b{table} >> {{{select}}};"


def state_table(body):
    """Reads the statetable of a clock gate into the combinations that load the node and their values."""
    header = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)", body)
    inputs = header.group(1).split()
    node = header.group(2).strip()
    rows = attribute(body[header.end():], "table")
    load = ["0"] * 2 ** len(inputs)
    value = ["0"] * 2 ** len(inputs)
    for row in rows.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ModelError(f"cannot read the statetable row {row.strip()!r}")
        for index in range(2 ** len(inputs)):
            levels = ["H" if (index >> position) & 1 else "L" for position in range(len(inputs))]
            if all(want in ("-", level) for want, level in zip(fields[0], levels)):
                if fields[2][0] in ("L", "H"):
                    load[index] = "1"
                    value[index] = "1" if fields[2][0] == "H" else "0"
                elif fields[2][0] != "N":
                    raise ModelError(f"statetable value {fields[2][0]} is not modelled")
    return inputs, node, "".join(reversed(load)), "".join(reversed(value))


def cell_model(name, body):
    pins = {}
    functions = {}
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body).group(1)
        pins[pin_name.strip()] = direction
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output" and function:
            functions[pin_name.strip()] = function
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    ports = ", ".join([f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs])
    lines = [f"module {name} ({ports});"]

    flops = list(subgroups(body, "ff"))
    latches = list(subgroups(body, "latch"))
    if latches:
        raise ModelError(f"{name}: latch groups are not modelled")
    states = []
    if flops:
        if len(flops) > 1:
            raise ModelError(f"{name}: more than one ff group")
        state, complement = [part.strip() for part in flops[0][0].split(",")]
        flop = flops[0][1]
        if attribute(flop, "clear") or attribute(flop, "preset"):
            raise ModelError(f"{name}: asynchronous clear and preset are not modelled")
        clock = attribute(flop, "clocked_on").strip()
        if clock not in inputs:
            raise ModelError(f"{name}: clock {clock} is not a plain input pin")
        next_state = Expression(attribute(flop, "next_state"))
        lines += [f"  logic {state};", f"  wire {complement};", f"  wire next_{state};"]
        lines.append(lookup(f"next_{state}", next_state, [pin for pin in inputs if pin in next_state.names()]))
        lines.append(f"  always @(posedge {clock}) {state} <= next_{state};")
        lines.append(f"  assign {complement} = ~{state};")
        states = [state, complement]
    elif "statetable" in body:
        table_inputs, node, load, value = state_table(body)
        select = ", ".join(reversed(table_inputs))
        lines += [f"  logic {node};",
                  f"  always_latch if ({len(load)}'b{load} >> {{{select}}} & 1'b1) {node} = {len(value)}'b{value} >> {{{select}}};"]
        states = [node]

    for pin, text in functions.items():
        expression = Expression(text)
        unknown = expression.names() - set(inputs) - set(states)
        if unknown:
            raise ModelError(f"{name}: function of {pin} reads {' '.join(sorted(unknown))}")
        order = [signal for signal in inputs + states if signal in expression.names()]
        lines.append(lookup(pin, expression, order))
    missing = [pin for pin in outputs if pin not in functions]
    if missing:
        raise ModelError(f"{name}: no function for {' '.join(missing)}")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, path):
    """Writes a model of every named kit cell from the TT Liberty files, and returns the macro models."""
    files = liberty_files()
    wanted = {}
    macros = []
    for cell in sorted(cells):
        if cell in MACRO_MODELS:
            macros.append(MACRO_MODELS[cell])
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)
        if not match:
            raise ModelError(f"cell {cell} is neither a kit cell nor a known macro")
        wanted.setdefault(match.group(1), set()).add(cell)

    models = {}
    for (suffix, group), library in files.items():
        if suffix not in wanted:
            continue
        text = read_text(library)
        for match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)\s*{", text):
            if match.group(1) in wanted[suffix] and match.group(1) not in models:
                models[match.group(1)] = cell_model(match.group(1), group_body(text, match.start()))
    missing = sorted(set().union(*wanted.values()) - set(models)) if wanted else []
    if missing:
        raise ModelError(f"no Liberty cell for {' '.join(missing)}")
    path.write_text("`timescale 1ns/1ps\n" + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    return macros
