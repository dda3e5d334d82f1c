"""Reader for the structural Verilog that the layout writes, bit by bit."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]|\S")


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> shift) & 1}" for shift in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = [(match.group(), match.start()) for match in TOKEN.finditer(text)]
        self.position = 0

    def peek(self):
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token, _ = self.tokens[self.position]
        if expected is not None and token != expected:
            offset = self.tokens[self.position][1]
            raise ValueError(f"expected '{expected}' at offset {offset}, found '{token}'")
        self.position += 1
        return token

    def offset(self):
        return self.tokens[self.position][1]

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in self.peek():
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            token = self.name()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.name()
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                start = self.offset()
                instance = Instance(self.name(), self.name(), start)
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                instance.end = self.offset()
                self.take(";")
                module.instances.append(instance)
        self.take("endmodule")
        return module


def read_netlist(path):
    """Modules of one netlist file, by name."""
    parser = Parser(Path(path).read_text())
    modules = {}
    while parser.position < len(parser.tokens):
        module = parser.module()
        modules[module.name] = module
    return modules


MODULE_HEADER = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)


def kit_outputs(model_files):
    """Output pins of each kit cell, from its simulation model."""
    outputs = {}
    for path in model_files:
        for match in MODULE_HEADER.finditer(Path(path).read_text()):
            pins = set()
            for line in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M):
                pins.update(name.strip() for name in line.split(","))
            outputs[match.group(1)] = pins
    return outputs
