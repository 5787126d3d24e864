# ============================================================================
# netlist.py : reader of flat structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unread text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # (name, direction, msb, lsb) in declaration order
        self.ranges = {}        # bus name -> (msb, lsb)
        self.instances = []     # (instance, cell, {pin: [bit, ...]})
        self.assigns = []       # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            with open(path, errors="replace") as text:
                self.stream = list(tokens(text.read()))
            self.at = 0
            while self.at < len(self.stream):
                if self.take() == "module":
                    self.module()

    def take(self):
        value = self.stream[self.at]
        self.at += 1
        return value

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ""

    def expect(self, value):
        found = self.take()
        if found != value:
            raise ValueError(f"expected {value!r}, found {found!r}")

    def range(self):
        self.expect("[")
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        msb, lsb = bounds if bounds else (None, None)
                        module.ports.append((name, word, msb, lsb))
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                for pair in zip(left, right):
                    module.assigns.append(pair)
            else:
                self.instance(module, word)

    def expression(self, module):
        """Bits of a connection, most significant first"""
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{word}[{i}]" for i in range(first, last + step, step)]
            self.expect("]")
            return [f"{word}[{first}]"]
        return module.bits(word)

    def instance(self, module, cell):
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        module.instances.append((name, cell, pins))


def port_bits(module):
    """{bit name: direction} of a module's ports"""
    found = {}
    for name, direction, msb, lsb in module.ports:
        for bit in module.bits(name):
            found[bit] = direction
    return found
