"""Gate-level netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "spans", "span")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}
        self.span = None


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.span = None
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (digit * 4 if digit in "xz?" else f"{int(digit, 16):04b}")]
    elif base == "o":
        bits = [bit for digit in digits for bit in (digit * 3 if digit in "xz?" else f"{int(digit, 8):03b}")]
    else:
        bits = list(bin(int(digits))[2:])
    width = int(width) if width else len(bits)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits[-width:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    """Reads the structural subset that place-and-route tools write."""

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = self._tokens()
        self.kind = None
        self.value = None
        self.start = 0
        self.end = 0
        self.advance()

    def _tokens(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if match is None:
                line = self.text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read '{self.text[position:position + 20]}'")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                yield kind, match.group(), match.start(), match.end()
        yield "end", "", length, length

    def advance(self):
        self.kind, self.value, self.start, self.end = next(self.tokens)

    def fail(self, message):
        line = self.text.count("\n", 0, self.start) + 1
        raise NetlistError(f"{self.path}:{line}: {message} at '{self.value}'")

    def expect(self, value):
        if self.value != value:
            self.fail(f"expected '{value}'")
        self.advance()

    def identifier(self):
        if self.kind == "name":
            name = self.value
        elif self.kind == "escaped":
            name = self.value[1:]
            if not SIMPLE_NAME.match(name):
                name = self.value
        else:
            self.fail("expected a name")
        self.advance()
        return name

    def number(self):
        if self.kind != "number" or not self.value.isdigit():
            self.fail("expected a number")
        value = int(self.value)
        self.advance()
        return value

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.value == "{":
            self.advance()
            bits = []
            while True:
                bits += self.expression(module)
                if self.value == "}":
                    self.advance()
                    return bits
                self.expect(",")
        if self.kind == "number":
            value = self.value
            self.advance()
            return constant_bits(value if "'" in value else f"32'd{value}")
        name = self.identifier()
        if self.value == "[":
            self.advance()
            msb = self.number()
            lsb = msb
            if self.value == ":":
                self.advance()
                lsb = self.number()
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.port_bits(name)

    def modules(self):
        while self.kind != "end":
            if self.value != "module":
                self.fail("expected a module")
            yield self.module()

    def module(self):
        module_start = self.start
        self.advance()
        module = Module(self.identifier(), self.path)
        if self.value == "(":
            self.advance()
            while self.value != ")":
                module.port_order.append(self.identifier())
                if self.value == ",":
                    self.advance()
            self.advance()
        self.expect(";")

        while self.value != "endmodule":
            if self.kind == "end":
                self.fail("missing endmodule")
            if self.value in DIRECTIONS or self.value in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif self.value == "assign":
                self.advance()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns += zip(left, right)
            else:
                self.instance(module)
        module.span = (module_start, self.end)
        self.advance()
        return module

    def declaration(self, module):
        kind = self.value
        self.advance()
        while self.value in ("wire", "reg", "signed"):
            self.advance()
        bounds = None
        if self.value == "[":
            self.advance()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.value == ";":
                self.advance()
                return
            self.expect(",")

    def instance(self, module):
        start = self.start
        instance = Instance(self.identifier(), None)
        if self.value == "#":
            self.fail("parameters are not expected in a gate-level netlist")
        instance.name = self.identifier()
        self.expect("(")
        while self.value != ")":
            pin_start = self.start
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.value == ")" else self.expression(module)
            instance.spans[pin] = (pin_start, self.end)
            self.expect(")")
            instance.pins[pin] = bits
            if self.value == ",":
                self.advance()
        self.advance()
        instance.span = (start, self.end)
        self.expect(";")
        module.instances.append(instance)


def read_netlist(path):
    """Every module of a netlist file, by name, and the file's text."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for module in Reader(text, path).modules():
        modules[module.name] = module
    return modules, text


PORT_DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
MODULE_BODY = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)


def read_cell_ports(paths):
    """Pin directions and ranges of every cell model in the files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in MODULE_BODY.finditer(text):
            pins = {}
            for direction, msb, lsb, names in PORT_DECLARATION.findall(match.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
            cells[match.group(1)] = pins
    return cells
