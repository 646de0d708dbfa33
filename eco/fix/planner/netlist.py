"""Flat gate-level Verilog netlists"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins        # pin -> list of net bits, most significant first


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []         # (bit, direction) in port order
        self.instances = {}
        self.assigns = []       # (target bit, source bit)

    def port_bits(self, direction):
        return [bit for bit, port_direction in self.ports if port_direction == direction]


def constant_bits(text):
    # expand a sized or plain number into 1'b0 and 1'b1 bits
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise NetlistError(f"unknown bits in constant {text}")
        value = int(digits, base)
        width = int(size) if size else 32
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


def tokenize(text):
    # keep the backslash of escaped names for now, so that punctuation stays unambiguous
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def kind_of(token):
    first = token[0]
    if first == "\\" or first.isalpha() or first == "_":
        return "id"
    if first.isdigit() or first == "'":
        return "num"
    return "p"


def name_of(token):
    return token[1:] if token[0] == "\\" else token


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.ranges = {}

    def fail(self, message):
        context = " ".join(self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, value=None):
        token = self.peek()
        if not token or (value is not None and token != value):
            self.fail(f"expected {value or 'more text'}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if kind_of(token) != "id":
            self.fail("expected a name")
        return name_of(token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = self.number()
        self.take(":")
        last = self.number()
        self.take("]")
        return first, last

    def bits(self, name, span):
        first, last = span
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self):
        # read a net, a select, a constant or a concatenation as bits, most significant first
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind = kind_of(token) if token else "end"
        if kind == "num":
            self.take()
            return constant_bits(token)
        if kind != "id":
            self.fail("expected a net")
        self.take()
        name = name_of(token)
        if self.peek() == "[" and token[0] != "\\":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                return self.bits(name, (first, last))
            self.take("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]

    def declaration(self, directions, kind):
        span = self.range()
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, master, netlist):
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master} are not supported")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"positional connections on {name} are not supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            self.fail(f"instance {name} appears twice")
        netlist.instances[name] = Instance(name, master, pins)

    def module(self, netlist):
        self.take("module")
        netlist.module = self.identifier()
        order = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not supported")
                if kind_of(token) == "id":
                    order.append(name_of(token))
                elif token != ",":
                    self.fail("bad port list")
            self.take(")")
        self.take(";")
        directions = {}
        while True:
            token = self.peek()
            if not token:
                self.fail("missing endmodule")
            if token == "endmodule":
                self.take()
                break
            if kind_of(token) != "id":
                self.fail("unexpected text")
            self.take()
            if token in ("input", "output", "inout", "wire", "tri", "reg"):
                self.declaration(directions, token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                netlist.assigns.extend(zip(target, source))
            elif token in ("supply0", "supply1", "module"):
                self.fail(f"{token} is not supported in a flat netlist")
            else:
                self.instance(name_of(token), netlist)
        for name in order:
            if name not in directions:
                self.fail(f"port {name} has no direction")
            bits = self.bits(name, self.ranges[name]) if name in self.ranges else [name]
            netlist.ports.extend((bit, directions[name]) for bit in bits)
        if self.peek():
            self.fail("more than one module; the netlist must be flat")


def read_netlist(path, log=None):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    netlist = Netlist(path)
    Reader(tokens, path).module(netlist)
    if log:
        log(f"read {path}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    return netlist
