"""Structural Verilog reader for the sign-off checks"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a declared net or port, as names such as scan_in[3]."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.bits(port))
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' at token {self.at}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def expression(self, module):
        """A net expression as a list of bit names, most significant first."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        value = self.take()
        if re.match(r"\d*'", value):
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
            width = int(match.group(1) or 32)
            digits = match.group(3).replace("_", "")
            if match.group(2) in "bB":
                bits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]
                return [f"1'b{bit.lower()}" for bit in bits]
            number = int(digits, {"o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    msb = self.number()
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    width = (msb, lsb)
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif self.peek() in ("(", "#") or (self.peek() is not None and self.items[self.at][0] == "name"):
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters in the netlist are not supported ({word})")
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                self.skip_statement()
        self.take("endmodule")
        return module


def read_netlists(paths):
    """Modules of one or more structural Verilog files, by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        reader = Reader(text, path)
        while reader.peek() is not None:
            if reader.peek() != "module":
                raise NetlistError(f"{path}: expected a module, found '{reader.peek()}'")
            module = reader.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            module.path = path
            modules[module.name] = module
    return modules


def flat_cell_counts(modules, top, counts=None, factor=1):
    """Leaf cells under a module, through the submodules that the files define."""
    counts = {} if counts is None else counts
    for instance in modules[top].instances:
        if instance.cell in modules:
            flat_cell_counts(modules, instance.cell, counts, factor)
        else:
            counts[instance.cell] = counts.get(instance.cell, 0) + factor
    return counts


class Aliases:
    """Nets joined by assign statements, each found by its representative."""

    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root
