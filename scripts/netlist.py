# ===========================================================================
# netlist.py : structural Verilog reader for the own checks
# ===========================================================================

import re

# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}.,;:=])
    | (?P<space>\s+)
""", re.S | re.X)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "attribute", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


# Bits of a constant, most significant first, as 0, 1 or x
def constant_bits(text):
    if "'" not in text:
        return list(format(int(text), "032b"))
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    size = int(width) if width else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in
                (list("xxxx") if digit in "xz?" else list(format(int(digit, 16), "04b")))]
    elif base == "o":
        bits = [bit for digit in digits for bit in
                (list("xxx") if digit in "xz?" else list(format(int(digit, 8), "03b")))]
    else:
        bits = list(format(int(digits), "b"))
    bits = ["x" if bit in "xz?" else bit for bit in bits]
    bits = ["0"] * max(0, size - len(bits)) + bits
    return bits[-size:]


# ---------------------------------------------------------------------------
# Modules
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    # Bit names of a signal, most significant first
    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, text):
        self.items    = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    # Name, bit, range, constant or concatenation
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["const" + bit for bit in constant_bits(value)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.take() == ";":
                return

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            # Cell or module instance
            else:
                cell = self.take()
                instance = Instance(cell, self.take())
                self.take("(")
                while self.peek()[1] != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek()[1] is not None:
            if reader.take() == "module":
                module = reader.module()
                modules[module.name] = module
    return modules


# ---------------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------------

# Output pins of each cell model
def cell_outputs(model_paths):
    outputs = {}
    current = None
    for path in model_paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    current = found.group(1)
                    outputs.setdefault(current, set())
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if found and current:
                    outputs[current] |= {name.strip() for name in found.group(1).split(",") if name.strip()}
    return outputs


# RVT model of a cell of any flavour
def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)

