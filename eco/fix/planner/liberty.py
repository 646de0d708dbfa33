"""Liberty cell functions"""

import concurrent.futures
import glob
import gzip
import re

GROUP_OR_ATTRIBUTE = re.compile(
    r'^[ \t]*(?:(cell|pin|bus|ff|latch|type|statetable)[ \t]*\(([^)]*)\)'
    r'|(direction|function|next_state|clocked_on|clear|preset|data_in|enable|clock|bus_type|bit_from|bit_to'
    r'|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin'
    r'|clock_gating_integrated_cell)[ \t]*:[ \t]*("[^"]*"|[^;\n]*))', re.M)

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


class LibertyError(Exception):
    pass


class Function:
    """Boolean function of named variables, kept as a small syntax tree"""

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.variables = sorted(tree_variables(self.tree))
        self._sim = None

    def substitute(self, names):
        copy = Function.__new__(Function)
        copy.text = self.text
        copy.tree = rename(self.tree, names)
        copy.variables = sorted(tree_variables(copy.tree))
        copy._sim = None
        return copy

    @property
    def sim(self):
        # compile once into a bit-parallel evaluator over Python ints
        if self._sim is None:
            arguments = ", ".join(["m"] + [f"v{index}" for index in range(len(self.variables))])
            position = {name: index for index, name in enumerate(self.variables)}
            body = python_text(self.tree, position)
            self._sim = eval(f"lambda {arguments}: {body}")
        return self._sim


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction, bus bits expanded
        self.functions = {}     # output pin -> Function
        self.clock_pins = set()
        self.buses = {}         # bus -> bit names in declared order
        self.state = None       # ("ff" or "latch", var1, var2, {role: Function})
        self.clock_gate = False
        self.inputs = []
        self.outputs = []
        self.combinational = False

    def is_combinational(self):
        return self.combinational


# function text

def parse_function(text):
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text.strip().strip('"')):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand():
        kind, value = peek()
        return kind in ("var", "const") or (kind == "op" and value in "(!")

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        factors = [parse_xor()]
        while peek() in (("op", "*"), ("op", "&")) or starts_operand():
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = ("xor", [left, parse_unary()])
        return left

    def parse_unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", parse_unary())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in function {text}")
        elif kind == "var":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise LibertyError(f"cannot parse function {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"trailing text in function {text}")
    return tree


def tree_variables(tree):
    kind = tree[0]
    if kind == "var":
        return {tree[1]}
    if kind == "const":
        return set()
    if kind == "not":
        return tree_variables(tree[1])
    return set().union(*(tree_variables(child) for child in tree[1]))


def rename(tree, names):
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", rename(tree[1], names))
    return (kind, [rename(child, names) for child in tree[1]])


def python_text(tree, position):
    kind = tree[0]
    if kind == "var":
        return f"v{position[tree[1]]}"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m ^ {python_text(tree[1], position)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(child, position) for child in tree[1]) + ")"


# file reading

def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def scan_file(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    items = []
    for group, argument, attribute, value in GROUP_OR_ATTRIBUTE.findall(text):
        if group:
            items.append(("group", group, argument.strip().strip('"')))
        else:
            items.append(("attribute", attribute, value.strip().strip('"')))
    return items


def build_cells(items, path):
    # give each attribute to the group opened last, which is enough for pin, bus, ff and type groups
    cells = {}
    types = {}
    cell = None
    current = None
    for kind, word, value in items:
        if kind == "group":
            if word == "cell":
                cell = cells[value] = Cell(value)
                current = None
            elif word == "type":
                types[value] = {}
                current = ("type", value)
            elif word in ("bus", "pin") and cell:
                current = (word, value)
                if word == "bus":
                    cell.buses[value] = None
            elif word in ("ff", "latch") and cell:
                names = [name.strip() for name in value.split(",")]
                cell.state = (word, names[0], names[1] if len(names) > 1 else None, {})
                current = ("state", cell.state)
            else:
                current = None
            continue
        if word == "clock_gating_integrated_cell" and cell:
            cell.clock_gate = True
            continue
        if current is None:
            continue
        what, name = current
        if what == "type":
            if word in ("bit_from", "bit_to"):
                types[name][word] = int(value)
        elif what == "state":
            if word in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
                name[3][word] = value
        elif word == "direction":
            cell.pins[name] = value
        elif word == "function":
            cell.functions[name] = value
        elif word in ("clock", "clock_gate_clock_pin") and value == "true":
            cell.clock_pins.add(name)
        elif word == "bus_type" and what == "bus":
            cell.buses[name] = value
    return cells, types


def expand_buses(cells, types, path):
    for cell in cells.values():
        for bus, type_name in list(cell.buses.items()):
            if not isinstance(type_name, str) or type_name not in types:
                raise LibertyError(f"{path}: bus {cell.name}/{bus} has no known bus_type")
            first, last = types[type_name]["bit_from"], types[type_name]["bit_to"]
            step = -1 if first > last else 1
            bits = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            cell.buses[bus] = bits
            direction = cell.pins.pop(bus)
            for bit in bits:
                cell.pins[bit] = direction
            if bus in cell.clock_pins:
                cell.clock_pins.update(bits)


def finish_cell(cell, path):
    # drop internal pins and parse the functions
    cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output", "inout")}
    functions = {}
    for pin, text in cell.functions.items():
        if pin in cell.pins and cell.pins[pin] == "output":
            functions[pin] = Function(text)
    cell.functions = functions
    cell.inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    cell.outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    cell.combinational = (cell.state is None and not cell.clock_gate and bool(cell.outputs)
                          and all(pin in functions for pin in cell.outputs))
    if cell.state:
        kind, var1, var2, roles = cell.state
        parsed = {role: Function(text) for role, text in roles.items()}
        clock_role = "clocked_on" if kind == "ff" else "enable"
        if clock_role not in parsed:
            raise LibertyError(f"{path}: cell {cell.name} has a {kind} group without {clock_role}")
        cell.clock_pins.update(parsed[clock_role].variables)
        cell.state = (kind, var1, var2, parsed)


def read_file(path):
    cells, types = build_cells(scan_file(path), path)
    expand_buses(cells, types, path)
    for cell in cells.values():
        finish_cell(cell, path)
    return path, cells


def read_liberty(patterns, log=print):
    paths = []
    for pattern in patterns:
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise LibertyError(f"no Liberty file matches {pattern}")
        paths.extend(matched)
    library = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=min(len(paths), 16)) as pool:
        for path, cells in pool.map(read_file, paths):
            for name, cell in cells.items():
                library.setdefault(name, cell)
    log(f"read {len(library)} cells from {len(paths)} Liberty files")
    return library
