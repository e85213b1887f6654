"""Structural Verilog netlists as Yosys and OpenROAD write them, read bit by bit."""

import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

# Output pins of the kit's cells and SRAMs
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

CONSTANT = "const"


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"cannot read the netlist near {text[position:position + 40]!r}")


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [str((value >> index) & 1) for index in reversed(range(32))]
    width, rest = text.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in reversed(range(int(width or 32)))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz":
                bits.extend([digit] * per_digit)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._drivers = None

    def bits_of(self, name):
        """Bit names of a whole wire or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def drivers(self, design):
        """Each bit's driver: ('port', bit), ('cell', instance, pin, index), ('alias', bit) or ('const', value)."""
        if self._drivers is not None:
            return self._drivers
        found = {}
        for port in self.ports:
            if self.directions[port] == "input":
                for bit in self.bits_of(port):
                    found[bit] = ("port", bit)
        for lhs, rhs in self.assigns:
            for left, right in zip(lhs, rhs):
                if right in ("0", "1", "x", "z"):
                    found[left] = (CONSTANT, right)
                else:
                    found[left] = ("alias", right)
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                if not design.is_output(instance.cell, pin):
                    continue
                for index, bit in enumerate(reversed(bits)):
                    if bit in ("0", "1", "x", "z"):
                        continue
                    found[bit] = ("cell", instance, pin, index)
        self._drivers = found
        return found


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def pin_bit(self, pin, index=0):
        """Net bit on a pin, counting from its least significant bit."""
        bits = self.pins.get(pin)
        if not bits or index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]


class Design:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        Parser(list(tokens(text)), self).run()
        return self

    def is_output(self, cell, pin):
        module = self.modules.get(cell)
        if module is not None:
            return module.directions.get(pin) == "output"
        return pin in CELL_OUTPUTS

    def leaf_instances(self, top):
        """Count of every leaf cell under top, a submodule counted once for each of its instances."""
        counts = {}
        for instance in self.modules[top].instances:
            if instance.cell in self.modules:
                for cell, count in self.leaf_instances(instance.cell).items():
                    counts[cell] = counts.get(cell, 0) + count
            else:
                counts[instance.cell] = counts.get(instance.cell, 0) + 1
        return counts


class Parser:
    def __init__(self, items, design):
        self.items = items
        self.position = 0
        self.design = design

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("the netlist ends too early")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def run(self):
        while self.position < len(self.items):
            if self.take() == "module":
                self.module()

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        self.design.modules[module.name] = module
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout", "wire"):
                    continue
                if word == "[":
                    self.position -= 1
                    self.range()
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    rhs = (["0"] * len(lhs) + rhs)[-len(lhs):]
                module.assigns.append((lhs, rhs))
            elif word in ("supply0", "supply1"):
                self.skip_to(";")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bits = None
        if self.peek()[1] == "[":
            bits = self.range()
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek()[1] == ")":
                pins[pin] = []
            else:
                pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self, module):
        """Bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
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
        return module.bits_of(name)


def read(*paths):
    design = Design()
    for path in paths:
        design.read(path)
    return design
