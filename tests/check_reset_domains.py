#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_reset_domains.py
# Reset-domain crossings of a gate-level netlist
# ------------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import sys
import time


class CheckError(Exception):
    pass


DESCRIPTION = "Reset-domain crossings of a gate-level netlist."

SEMANTICS = """\
Reach(P) is every net that port P reaches through combinational cells whose
output still depends on the input under the constants. A(P) is every register
whose asynchronous clear or preset is on Reach(P). The reach goes on from the
outputs of every register in A(P), because their clear-to-output arc is
asynchronous (a reset synchronizer asserts with its port), and stops at every
other register pin. The data inputs of a register are the pins its next state
depends on under the constants, plus the enable of every clock gate on its
clock path, which must trace back to a port. A register macro is cleared
through its declared pins and takes every other input but its clock as data.
A register Y outside A(P) with a data input on Reach(P) is a violation, unless
an --exempt pattern matches its instance name. The check fails on a
violation, a missing file or port, a cell neither in Liberty nor declared, no
register, an unused exemption or a parse error.
"""


# ------------------------------------------------------------------------------
# Liberty expressions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in EXPRESSION_TOKEN.finditer(text):
            name, number, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif number:
                self.tokens.append(("const", number))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.names = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read Liberty function \"{text}\"")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
                factors.append(self.parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                factors.append(self.parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            node = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in Liberty function \"{self.text}\"")
        elif kind == "name":
            if value not in self.names:
                self.names.append(value)
            node = ("name", value)
        elif kind == "const":
            node = ("const", int(value))
        else:
            raise CheckError(f"cannot read Liberty function \"{self.text}\"")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        results = [self.evaluate(values, child) for child in node[1]]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) & 1


class Function:
    def __init__(self, inputs, table):
        self.inputs = list(inputs)
        self.table = table

    @classmethod
    def from_expression(cls, expression, inputs):
        table = []
        for index in range(1 << len(inputs)):
            values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
            table.append(expression.evaluate(values))
        return cls(inputs, table)

    def under(self, constants):
        # Constant value or None, and the inputs still read
        free = [bit for bit, name in enumerate(self.inputs) if name not in constants]
        base = 0
        for bit, name in enumerate(self.inputs):
            if constants.get(name):
                base |= 1 << bit
        outputs = set()
        depends = set()
        for choice in range(1 << len(free)):
            index = base
            for position, bit in enumerate(free):
                if (choice >> position) & 1:
                    index |= 1 << bit
            value = self.table[index]
            outputs.add(value)
            for bit in free:
                if self.table[index ^ (1 << bit)] != value:
                    depends.add(self.inputs[bit])
        constant = outputs.pop() if len(outputs) == 1 else None
        return constant, depends


# ------------------------------------------------------------------------------
# Liberty files
# ------------------------------------------------------------------------------

LIBERTY_STATEMENT = re.compile(r"""\s*(?:
      (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
    | (?P<end>\})\s*;?
    | (?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"\n]*?)\s*(?:;|\n)
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?
    )""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def read_liberty_tree(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty file {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    root = Group("file", [])
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_STATEMENT.match(text, position)
        if match is None or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read Liberty statement")
        position = match.end()
        if match.group("group"):
            args = [unquote(arg) for arg in match.group("args").split(",")] if match.group("args").strip() else []
            group = Group(match.group("group"), args)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("end"):
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = unquote(match.group("value"))
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def base_pin(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.clock_pins = set()
        self.power_pins = set()
        self.kind = None
        self.functions = {}
        self.storage = None
        self.register_outputs = []
        self.gate = None
        self.note = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]


class Storage:
    def __init__(self, kind, clock, data, clear, preset):
        self.kind = kind
        self.clock = clock
        self.data = data
        self.clear = clear
        self.preset = preset


class Gate:
    def __init__(self, clock, output, enable):
        self.clock = clock
        self.output = output
        self.enable = enable


def pin_function(text, pins, cell):
    expression = Expression(text)
    unknown = [name for name in expression.names if name not in pins]
    if unknown:
        raise CheckError(f"{cell}: function \"{text}\" reads {unknown}, which are not pins")
    return Function.from_expression(expression, expression.names)


def read_gate(cell, group, pins):
    clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
    output = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true"]
    enables = [pin for pin, attributes in pins.items()
               if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true"]
    tables = group.find("statetable")
    if len(clock) != 1 or len(output) != 1:
        return None
    if not tables:
        if not enables:
            return None
        cell.note = "no state table, enable taken as the OR of the clock gate enable and test pins"
        return Gate(clock[0], output[0], Function.from_expression(Expression("+".join(enables)), enables))

    # Enable latched while the clock is at its transparent level
    table = tables[0]
    inputs = table.args[0].split()
    if clock[0] not in inputs:
        return None
    others = [name for name in inputs if name != clock[0]]
    rows = []
    for row in table.attributes.get("table", "").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise CheckError(f"{cell.name}: cannot read state table row \"{row.strip()}\"")
        rows.append((dict(zip(inputs, fields[0])), fields[2][0]))
    level = {values[clock[0]] for values, result in rows if result in ("L", "H")}
    if len(level) != 1:
        raise CheckError(f"{cell.name}: state table has no single transparent clock level")
    level = level.pop()
    result_table = []
    for index in range(1 << len(others)):
        values = {name: "H" if (index >> bit) & 1 else "L" for bit, name in enumerate(others)}
        values[clock[0]] = level
        found = None
        for condition, result in rows:
            if all(condition[name] in ("-", values[name]) for name in inputs) and result in ("L", "H"):
                found = 1 if result == "H" else 0
                break
        if found is None:
            raise CheckError(f"{cell.name}: state table leaves the latched enable open")
        result_table.append(found)
    return Gate(clock[0], output[0], Function(others, result_table))


def read_cell(group, path):
    cell = Cell(group.args[0], path)
    pins = {}
    for pin in group.find("pin"):
        for name in pin.args:
            pins[name] = pin.attributes
    for bus in group.find("bus", "bundle"):
        pins[bus.args[0]] = bus.attributes
        for pin in bus.find("pin"):
            for name in pin.args:
                attributes = dict(bus.attributes)
                attributes.update(pin.attributes)
                pins.setdefault(base_pin(name), attributes)
    for pin in group.find("pg_pin"):
        cell.power_pins.update(pin.args)
    for name, attributes in pins.items():
        direction = attributes.get("direction")
        if direction in ("input", "output", "inout"):
            cell.directions[base_pin(name)] = direction
        if attributes.get("clock") == "true":
            cell.clock_pins.add(base_pin(name))
    state = set()
    storages = group.find("ff", "latch")
    for storage in storages:
        state.update(storage.args)

    # Registers
    if storages:
        if len(storages) > 1 or group.find("ff_bank", "latch_bank"):
            cell.kind = "unsupported"
            cell.note = "more than one storage group"
            return cell
        storage = storages[0]
        known = set(cell.directions)

        def optional(attribute):
            text = storage.attributes.get(attribute)
            return pin_function(text, known, cell.name) if text else None

        if storage.kind == "ff":
            clock = optional("clocked_on")
            data = optional("next_state")
        else:
            clock = optional("enable")
            data = optional("data_in")
        if clock is None or data is None:
            cell.kind = "unsupported"
            cell.note = f"{storage.kind} without clock or data"
            return cell
        cell.storage = Storage(storage.kind, clock, data, optional("clear"), optional("preset"))
        cell.kind = "register"
        for pin in cell.outputs():
            text = pins.get(pin, {}).get("function")
            if text and set(Expression(text).names) & state:
                cell.register_outputs.append(pin)
        return cell

    # Clock gates
    if "clock_gating_integrated_cell" in group.attributes:
        cell.gate = read_gate(cell, group, pins)
        cell.kind = "gate" if cell.gate else "unsupported"
        if cell.gate is None:
            cell.note = "clock gate whose pins or state table cannot be read"
        return cell

    # Combinational cells and physical-only cells
    outputs = [pin for pin in cell.outputs() if cell.directions[pin] == "output"]
    driven = {}
    for pin in outputs:
        text = pins.get(pin, {}).get("function")
        if text is None:
            cell.kind = "unsupported"
            cell.note = f"output {pin} without a function"
            return cell
        driven[pin] = pin_function(text, set(cell.directions) - {pin}, cell.name)
        three_state = pins.get(pin, {}).get("three_state")
        if three_state:
            names = list(dict.fromkeys(driven[pin].inputs + Expression(three_state).names))
            combined = Expression(f"({text})+({three_state})")
            driven[pin] = Function.from_expression(combined, names)
    cell.functions = driven
    cell.kind = "combinational" if driven else "physical"
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = read_liberty_tree(path)
        libraries = root.find("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            for group in library.find("cell"):
                if group.args and group.args[0] not in cells:
                    cells[group.args[0]] = read_cell(group, path)
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Source:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.path = path
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
        text = re.sub(r"\(\*.*?\*\)", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
        self.text = text
        self.tokens = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(text)]
        self.position = 0

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        return CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise self.error("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            self.position -= 1
            raise self.error(f"expected '{token}', found '{found}'")

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if re.match(r"[A-Za-z_][\w$]*$", token):
            return token
        self.position -= 1
        raise self.error(f"expected a name, found '{token}'")


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token, source):
    match = CONSTANT.match(token)
    if not match:
        raise source.error(f"cannot read constant '{token}'")
    width, radix, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise source.error(f"constant '{token}' holds x or z")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[radix.lower()])
    width = int(width) if width else max(value.bit_length(), 1)
    return [("const", (value >> bit) & 1) for bit in range(width - 1, -1, -1)]


def parse_range(source):
    source.expect("[")
    first = int(source.take())
    source.expect(":")
    last = int(source.take())
    source.expect("]")
    return first, last


def range_indices(span):
    first, last = span
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def parse_expression(source, module):
    # Bits most significant first
    token = source.peek()
    if token == "{":
        source.take()
        if source.peek() and source.peek().isdigit() and source.tokens[source.position + 1][0] == "{":
            count = int(source.take())
            source.take()
            bits = parse_expression(source, module)
            source.expect("}")
            source.expect("}")
            return bits * count
        bits = parse_expression(source, module)
        while source.peek() == ",":
            source.take()
            bits += parse_expression(source, module)
        source.expect("}")
        return bits
    if token is not None and "'" in token:
        source.take()
        return constant_bits(token, source)
    if token is not None and token.isdigit():
        source.take()
        return constant_bits(f"32'd{token}", source)
    name = source.name()
    span = module.ranges.get(name)
    if source.peek() == "[":
        source.take()
        first = int(source.take())
        last = first
        if source.peek() == ":":
            source.take()
            last = int(source.take())
        source.expect("]")
        return [f"{name}[{index}]" for index in range_indices((first, last))]
    if span is not None:
        return [f"{name}[{index}]" for index in range_indices(span)]
    return [name]


def parse_declaration(source, module, kind):
    span = None
    if source.peek() in ("wire", "reg", "logic"):
        source.take()
    if source.peek() == "[":
        span = parse_range(source)
    names = []
    while True:
        name = source.name()
        names.append(name)
        if span is not None:
            module.ranges[name] = span
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind
        if source.peek() == "=":
            source.take()
            right = parse_expression(source, module)
            left = parse_expression_of(name, module)
            if len(left) != len(right):
                raise source.error(f"assign of {len(right)} bits to {len(left)}")
            module.assigns.append((left, right, source.position))
        if source.peek() != ",":
            break
        source.take()
        if source.peek() in ("input", "output", "inout"):
            break
    return names


def parse_expression_of(name, module):
    span = module.ranges.get(name)
    if span is None:
        return [name]
    return [f"{name}[{index}]" for index in range_indices(span)]


def parse_instance(source, module, cell):
    if source.peek() == "#":
        source.take()
        source.expect("(")
        depth = 1
        while depth:
            token = source.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
    name = source.name()
    if source.peek() == "[":
        raise source.error(f"instance array {display(name)} is not supported")
    source.expect("(")
    connections = {}
    order = []
    while source.peek() != ")":
        if source.peek() == ".":
            source.take()
            pin = source.name()
            source.expect("(")
            bits = [] if source.peek() == ")" else parse_expression(source, module)
            source.expect(")")
            if pin in connections:
                raise source.error(f"pin {pin} of {display(name)} connected twice")
            connections[pin] = bits
        else:
            order.append(parse_expression(source, module))
        if source.peek() == ",":
            source.take()
    source.expect(")")
    source.expect(";")
    if order and connections:
        raise source.error(f"{display(name)} mixes named and ordered connections")
    module.instances.append((cell, name, order or connections, source.position))


def read_netlist(path):
    source = Source(path)
    modules = {}
    while source.peek() is not None:
        keyword = source.take()
        if keyword != "module":
            raise source.error(f"expected 'module', found '{keyword}'")
        module = Module(display(source.name()))
        if module.name in modules:
            raise source.error(f"module {module.name} defined twice")
        modules[module.name] = module

        # Header, plain or with declarations
        if source.peek() == "(":
            source.take()
            while source.peek() != ")":
                if source.peek() in ("input", "output", "inout"):
                    kind = source.take()
                    module.ports += parse_declaration(source, module, kind)
                    continue
                module.ports.append(source.name())
                if source.peek() == ",":
                    source.take()
            source.expect(")")
        source.expect(";")

        # Body
        while True:
            token = source.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "reg"):
                parse_declaration(source, module, token)
                source.expect(";")
            elif token in ("supply0", "supply1"):
                for name in parse_declaration(source, module, token):
                    module.assigns.append(([name], [("const", int(token[-1]))], source.position))
                source.expect(";")
            elif token == "assign":
                while True:
                    left = parse_expression(source, module)
                    source.expect("=")
                    right = parse_expression(source, module)
                    if len(left) != len(right):
                        raise source.error(f"assign of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right, source.position))
                    if source.peek() != ",":
                        break
                    source.take()
                source.expect(";")
            elif re.match(r"[A-Za-z_\\]", token) and token not in ("always", "initial", "parameter", "localparam",
                                                                    "generate", "specify", "function", "task"):
                parse_instance(source, module, display(token))
            else:
                source.position -= 1
                raise source.error(f"unexpected '{token}' in module {module.name}")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# ------------------------------------------------------------------------------
# Flat view
# ------------------------------------------------------------------------------

class Leaf:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.kind = None
        self.model = None


class Design:
    def __init__(self, modules, top, black_boxes):
        self.parent = [0, 1]
        self.names = ["1'b0", "1'b1"]
        self.leaves = []
        self.ports = {}
        self.port_directions = {}
        self.modules = modules
        self.black_boxes = black_boxes
        module = modules[top]
        scope = {}
        for name in module.ports:
            if name not in module.directions:
                raise CheckError(f"port {display(name)} of {top} has no direction")
            self.ports[display(name)] = [self.net(scope, "", bit) for bit in self.port_bits(module, name)]
            self.port_directions[display(name)] = module.directions[name]
        self.expand(module, "", scope, [top])

    def net(self, scope, prefix, key):
        if isinstance(key, tuple):
            return key[1]
        if key not in scope:
            scope[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.names.append(prefix + display(key))
        return scope[key]

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if {first, second} == {0, 1}:
            raise CheckError("a net is tied to both 0 and 1")
        if second < first:
            first, second = second, first
        self.parent[second] = first

    @staticmethod
    def port_bits(module, name):
        span = module.ranges.get(name)
        if span is None:
            return [name]
        return [f"{name}[{index}]" for index in range_indices(span)]

    def expand(self, module, prefix, scope, path):
        for left, right, _ in module.assigns:
            for first, second in zip(left, right):
                self.join(self.net(scope, prefix, first), self.net(scope, prefix, second))
        for cell, name, connections, _ in module.instances:
            full = prefix + display(name)
            child = self.modules.get(cell)
            if child is None or cell in self.black_boxes:
                leaf = Leaf(cell, full)
                if isinstance(connections, list):
                    raise CheckError(f"{full}: ordered connections to the cell {cell}")
                for pin, bits in connections.items():
                    leaf.pins[display(pin)] = [self.net(scope, prefix, bit) for bit in bits]
                self.leaves.append(leaf)
                continue
            if cell in path:
                raise CheckError(f"module {cell} instantiates itself")
            inner = {}
            if isinstance(connections, list):
                if len(connections) > len(child.ports):
                    raise CheckError(f"{full}: {len(connections)} connections to {len(child.ports)} ports")
                connections = dict(zip(child.ports, connections))
            for pin, bits in connections.items():
                if pin not in child.directions:
                    raise CheckError(f"{full}: module {cell} has no port {display(pin)}")
                inner_bits = self.port_bits(child, pin)
                if bits and len(bits) != len(inner_bits):
                    raise CheckError(f"{full}: {len(bits)} bits on port {display(pin)} of {len(inner_bits)}")
                for outer, inside in zip(bits, inner_bits):
                    self.join(self.net(scope, prefix, outer), self.net(inner, full + ".", inside))
            self.expand(child, full + ".", inner, path + [cell])

    def net_name(self, net):
        return self.names[net]


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

class Macro:
    def __init__(self, pattern, kind, detail):
        self.pattern = pattern
        self.kind = kind
        self.detail = detail
        self.used = 0


def parse_macro(text):
    name, _, rest = text.partition("=")
    kind, _, detail = rest.partition(":")
    if not name or kind not in ("ignore", "register") or not detail.strip():
        raise CheckError(f"--macro {text}: expected NAME=ignore:REASON or NAME=register:RESET[,RESET]")
    if kind == "register":
        detail = [pin.strip() for pin in detail.split(",") if pin.strip()]
    return Macro(name, kind, detail)


class Exemption:
    def __init__(self, text):
        self.pattern, _, reason = text.partition("=")
        self.reason = reason.strip()
        if not self.pattern or not self.reason:
            raise CheckError(f"--exempt {text}: expected PATTERN=REASON")
        self.matched = 0
        self.waived = 0


def macro_for(cell, macros):
    for macro in macros:
        if fnmatch.fnmatchcase(cell, macro.pattern):
            return macro
    return None


def bind_models(design, cells, macros, notes):
    missing = collections.Counter()
    inferred = set()
    drivers_known = set()
    for leaf in design.leaves:
        if macro_for(leaf.cell, macros) is None and leaf.cell in cells:
            cell = cells[leaf.cell]
            for pin, bits in leaf.pins.items():
                if cell.directions.get(pin) == "output":
                    drivers_known.update(design.find(bit) for bit in bits)
    for name, direction in design.port_directions.items():
        if direction in ("input", "inout"):
            drivers_known.update(design.find(bit) for bit in design.ports[name])
    drivers_known.update((0, 1))

    for leaf in design.leaves:
        macro = macro_for(leaf.cell, macros)
        cell = cells.get(leaf.cell)
        if macro is not None:
            macro.used += 1
            leaf.kind = "macro " + macro.kind
            leaf.model = macro
            directions = {}
            if cell is not None:
                directions = cell.directions
            elif leaf.cell in design.modules:
                directions = {display(name): kind for name, kind in design.modules[leaf.cell].directions.items()}
            else:
                inferred.add(leaf.cell)
                for pin, bits in leaf.pins.items():
                    known = any(design.find(bit) in drivers_known for bit in bits)
                    directions[pin] = "input" if known else "output"
            leaf.directions = {pin: directions.get(pin) for pin in leaf.pins}
            unknown = [pin for pin, direction in leaf.directions.items() if direction is None]
            if unknown:
                raise CheckError(f"{leaf.name}: pins {unknown} are not pins of {leaf.cell}")
            if macro.kind == "register":
                absent = [pin for pin in macro.detail if pin not in leaf.pins]
                if absent:
                    raise CheckError(f"{leaf.name}: reset pins {absent} of --macro {macro.pattern} not connected")
                leaf.clock_hint = cell.clock_pins if cell is not None else set()
            continue
        if cell is None:
            missing[leaf.cell] += 1
            continue
        if cell.kind == "unsupported":
            raise CheckError(f"{leaf.name}: cell {leaf.cell} has no usable model ({cell.note})")
        leaf.kind = cell.kind
        leaf.model = cell
        for pin in leaf.pins:
            if pin not in cell.directions and pin not in cell.power_pins:
                raise CheckError(f"{leaf.name}: {leaf.cell} has no pin {pin}")
        if cell.note:
            notes.add(f"{cell.name}: {cell.note}")
    if missing:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(missing.items()))
        raise CheckError(f"cells neither in Liberty nor declared with --macro: {listed}")
    for name in sorted(inferred):
        notes.add(f"{name}: pin directions inferred from the netlist drivers, no Liberty or module given")


# ------------------------------------------------------------------------------
# Graph under the constants
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, design, constants):
        self.design = design
        self.find = design.find
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.value = {0: 0, 1: 1}
        self.registers = []
        self.gates = []
        self.arcs = {}
        for name, bits in design.ports.items():
            if design.port_directions[name] in ("input", "inout"):
                for bit in bits:
                    self.claim(self.find(bit), ("port", name))
        for index, leaf in enumerate(design.leaves):
            self.connect(index, leaf)
        for name, value in constants.items():
            for bit in design.ports[name]:
                self.value[self.find(bit)] = value
        self.propagate()

    def claim(self, net, driver):
        if net in (0, 1):
            return
        if net in self.driver and self.driver[net] != driver:
            first = self.describe(self.driver[net])
            raise CheckError(f"net {self.design.net_name(net)} driven by {first} and {self.describe(driver)}")
        self.driver[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.design.leaves[driver[1]].name}/{driver[2]}"

    def pin_net(self, leaf, pin):
        bits = leaf.pins.get(pin) or []
        return self.find(bits[0]) if bits else None

    def connect(self, index, leaf):
        if leaf.kind == "physical":
            return
        if leaf.kind.startswith("macro"):
            for pin, bits in leaf.pins.items():
                for bit in bits:
                    net = self.find(bit)
                    if leaf.directions[pin] == "output":
                        self.claim(net, ("leaf", index, pin))
                    else:
                        self.loads[net].append((index, pin))
            if leaf.kind == "macro register":
                self.registers.append(index)
            return
        cell = leaf.model
        for pin, bits in leaf.pins.items():
            if pin in cell.power_pins:
                continue
            for bit in bits:
                net = self.find(bit)
                if cell.directions[pin] in ("output", "inout") and (pin in cell.functions or
                                                                   pin in cell.register_outputs or
                                                                   (cell.gate and pin == cell.gate.output)):
                    self.claim(net, ("leaf", index, pin))
                if cell.directions[pin] in ("input", "inout"):
                    self.loads[net].append((index, pin))
        if leaf.kind == "register":
            self.registers.append(index)
        elif leaf.kind == "gate":
            self.gates.append(index)

    def constants_of(self, leaf, function):
        found = {}
        for name in function.inputs:
            net = self.pin_net(leaf, name)
            if net is not None and net in self.value:
                found[name] = self.value[net]
        return found

    def evaluate(self, index):
        leaf = self.design.leaves[index]
        changed = []
        arcs = collections.defaultdict(list)
        for pin, function in leaf.model.functions.items():
            net = self.pin_net(leaf, pin)
            constant, depends = function.under(self.constants_of(leaf, function))
            if net is None:
                continue
            if constant is not None:
                if self.value.get(net, constant) != constant:
                    raise CheckError(f"net {self.design.net_name(net)} is held at both 0 and 1")
                if net not in self.value:
                    self.value[net] = constant
                    changed.append(net)
                continue
            for name in depends:
                arcs[name].append(net)
        self.arcs[index] = arcs
        return changed

    def propagate(self):
        pending = collections.deque()
        for index, leaf in enumerate(self.design.leaves):
            if leaf.kind == "combinational":
                pending.extend(self.evaluate(index))
        while pending:
            net = pending.popleft()
            for index, _ in self.loads.get(net, ()):
                if self.design.leaves[index].kind == "combinational":
                    pending.extend(self.evaluate(index))

    def depends(self, index, function):
        leaf = self.design.leaves[index]
        constant, names = function.under(self.constants_of(leaf, function))
        return constant, sorted(names)


# ------------------------------------------------------------------------------
# Registers and clock paths
# ------------------------------------------------------------------------------

class Register:
    def __init__(self, index, name):
        self.index = index
        self.name = name
        self.resets = []
        self.data = []
        self.clocks = []
        self.outputs = []
        self.gates = []
        self.domain = None


class Clocks:
    def __init__(self, graph):
        self.graph = graph
        self.cache = {}

    def trace(self, net, seen=()):
        if net in self.cache:
            return self.cache[net]
        graph = self.graph
        name = graph.design.net_name(net)
        if net in graph.value:
            result = ("tied", ())
        elif net in seen:
            raise CheckError(f"clock net {name} lies on a loop")
        elif net not in graph.driver:
            raise CheckError(f"clock net {name} has no driver")
        else:
            driver = graph.driver[net]
            if driver[0] == "port":
                result = (driver[1], ())
            else:
                index, pin = driver[1], driver[2]
                leaf = graph.design.leaves[index]
                if leaf.kind == "combinational":
                    inputs = sorted({source for source, targets in graph.arcs[index].items() if net in targets})
                    if len(inputs) != 1:
                        raise CheckError(f"clock net {name} does not trace to a port: {leaf.name} ({leaf.cell}) "
                                         f"joins {inputs}")
                    result = self.trace(graph.pin_net(leaf, inputs[0]), seen + (net,))
                elif leaf.kind == "gate":
                    gate = leaf.model.gate
                    constant, enables = graph.depends(index, gate.enable)
                    root, gates = self.trace(graph.pin_net(leaf, gate.clock), seen + (net,))
                    pins = () if constant is not None else tuple(enables)
                    result = (root, ((index, pins),) + gates)
                else:
                    raise CheckError(f"clock net {name} is generated by {leaf.name}/{pin} ({leaf.cell}), "
                                     "which the check does not follow")
        self.cache[net] = result
        return result


def collect_registers(graph, notes):
    clocks = Clocks(graph)
    design = graph.design
    registers = []
    clock_roots = set()

    # Liberty registers first, so macros can find their clock pins
    for index in graph.registers:
        leaf = design.leaves[index]
        if leaf.kind != "register":
            continue
        storage = leaf.model.storage
        register = Register(index, leaf.name)
        for function in (storage.clear, storage.preset):
            if function is None:
                continue
            constant, pins = graph.depends(index, function)
            if constant is None:
                register.resets += [pin for pin in pins if pin not in register.resets]
        constant, pins = graph.depends(index, storage.data)
        register.data = [] if constant is not None else pins
        constant, pins = graph.depends(index, storage.clock)
        register.clocks = [] if constant is not None else pins
        register.outputs = [net for net in (graph.pin_net(leaf, pin) for pin in leaf.model.register_outputs)
                            if net is not None]
        roots = set()
        for pin in register.clocks:
            net = graph.pin_net(leaf, pin)
            if net is None:
                continue
            root, gates = clocks.trace(net)
            roots.add(root)
            register.gates += list(gates)
        register.domain = ",".join(sorted(roots)) or "none"
        clock_roots |= roots
        registers.append(register)

    # Register macros: declared resets, the clock pin found by its trace
    for index in graph.registers:
        leaf = design.leaves[index]
        if leaf.kind != "macro register":
            continue
        register = Register(index, leaf.name)
        register.resets = list(leaf.model.detail)
        inputs = [pin for pin, direction in leaf.directions.items()
                  if direction in ("input", "inout") and pin not in register.resets]
        roots = set()
        for pin in inputs:
            bits = leaf.pins[pin]
            if len(bits) != 1 or graph.find(bits[0]) in graph.value:
                continue
            net = graph.find(bits[0])
            hinted = pin in leaf.clock_hint
            try:
                root, gates = clocks.trace(net)
            except CheckError:
                if hinted:
                    raise
                continue
            if hinted or (root in clock_roots and not leaf.clock_hint):
                register.clocks.append(pin)
                register.gates += list(gates)
                roots.add(root)
        register.data = [pin for pin in inputs if pin not in register.clocks]
        register.outputs = [graph.find(bit) for pin, direction in leaf.directions.items()
                            if direction in ("output", "inout") for bit in leaf.pins[pin]]
        register.domain = ",".join(sorted(roots)) or "none"
        if not roots:
            notes.add(f"{leaf.name}: no clock pin found, every input taken as data")
        registers.append(register)
    return registers


# ------------------------------------------------------------------------------
# Reach of each reset
# ------------------------------------------------------------------------------

def reach(graph, registers, port):
    design = graph.design
    by_leaf = {register.index: register for register in registers}
    pin_role = {}
    for register in registers:
        for pin in register.resets:
            pin_role[register.index, pin] = "reset"
        for pin in register.data:
            pin_role[register.index, pin] = "data"
    gated = collections.defaultdict(list)
    for register in registers:
        for gate, pins in register.gates:
            for pin in pins:
                gated[gate, pin].append(register)

    origin = {}
    queue = collections.deque()
    for bit in design.ports[port]:
        net = graph.find(bit)
        if net not in graph.value and net not in origin:
            origin[net] = f"port {port}"
            queue.append(net)
    cleared = {}
    hits = {}
    nets = 0
    while queue:
        net = queue.popleft()
        nets += 1
        source = origin[net]
        for index, pin in graph.loads.get(net, ()):
            leaf = design.leaves[index]
            if leaf.kind == "combinational":
                for target in graph.arcs[index].get(pin, ()):
                    if target not in origin:
                        origin[target] = source
                        queue.append(target)
            elif leaf.kind == "gate":
                for register in gated.get((index, pin), ()):
                    hits.setdefault(register.index, (source, f"enable {leaf.name}/{pin}"))
            elif (index, pin) in pin_role:
                if pin_role[index, pin] == "data":
                    hits.setdefault(index, (source, pin))
                elif index not in cleared:
                    # The clear-to-output arc is asynchronous, so the reach
                    # goes on past a reset synchronizer into its domain.
                    cleared[index] = pin
                    for target in by_leaf[index].outputs:
                        if target not in origin and target not in graph.value:
                            origin[target] = leaf.name
                            queue.append(target)
    return cleared, hits, nets


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(args):
    start = time.time()
    failed = False
    notes = set()
    macros = [parse_macro(text) for text in args.macro]
    exemptions = [Exemption(text) for text in args.exempt]
    constants = {}
    for text in args.constant:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--constant {text}: expected PORT=0 or PORT=1")
        constants[name] = int(value)
    if not args.reset:
        raise CheckError("no --reset port given")
    if not args.liberty:
        raise CheckError("no --liberty file given")

    # Inputs
    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    instantiated = {cell for module in modules.values() for cell, _, _, _ in module.instances}
    top = args.top
    if top is None:
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise CheckError(f"top module not unique among {sorted(roots)}, give --top")
        top = roots[0]
    if top not in modules:
        raise CheckError(f"{args.netlist}: no module {top}")
    black_boxes = {name for name in modules if macro_for(name, macros)}
    for name in sorted(black_boxes):
        notes.add(f"module {name} in the netlist taken as the declared macro")
    design = Design(modules, top, black_boxes)
    for name in list(constants) + args.reset:
        if name not in design.ports:
            raise CheckError(f"module {top} has no port {name}")
        if design.port_directions[name] == "output":
            raise CheckError(f"port {name} of {top} is an output")
    bind_models(design, cells, macros, notes)
    print(f"check_reset_domains: {args.netlist}, top {top}, {len(design.leaves)} leaf cells")
    for path in args.liberty:
        used = sorted({leaf.cell for leaf in design.leaves if leaf.cell in cells and cells[leaf.cell].source == path})
        print(f"liberty {path}: {len(used)} cell types used")
        if path != args.liberty[0] and used:
            print(f"  taken from it: {' '.join(used)}")

    graph = Graph(design, constants)
    registers = collect_registers(graph, notes)
    kinds = collections.Counter(design.leaves[register.index].kind for register in registers)
    storage = collections.Counter(design.leaves[register.index].model.storage.kind for register in registers
                                  if design.leaves[register.index].kind == "register")
    print(f"registers: {storage['ff']} flops, {storage['latch']} latches, {kinds['macro register']} register macros,"
          f" {len(graph.gates)} clock gates")
    print(f"constants: {' '.join(f'{name}={value}' for name, value in constants.items()) or 'none'}, "
          f"{len(graph.value) - 2} nets held")
    for macro in macros:
        what = f"reset {','.join(macro.detail)}" if macro.kind == "register" else f"ignored, {macro.detail}"
        print(f"macro {macro.pattern}: {macro.used} instances, {what}")
    domains = collections.Counter(register.domain for register in registers)
    for domain, count in sorted(domains.items()):
        print(f"domain {domain}: {count} registers")
    if not registers:
        raise CheckError("no register found")
    unreset = [register for register in registers if not register.resets]
    if unreset:
        print(f"registers without a clear or preset: {len(unreset)}, such as {unreset[0].name}")

    # Exemptions
    exempt_of = {}
    for exemption in exemptions:
        for register in registers:
            if fnmatch.fnmatchcase(register.name, exemption.pattern):
                exemption.matched += 1
                exempt_of.setdefault(register.index, exemption)
        if exemption.matched == 0:
            print(f"ERROR exemption {exemption.pattern} matches no register")
            failed = True

    # Crossings of each reset
    by_leaf = {register.index: register for register in registers}
    violations = []
    for port in args.reset:
        cleared, hits, nets = reach(graph, registers, port)
        found = 0
        for index, (source, pin) in hits.items():
            if index in cleared:
                continue
            register = by_leaf[index]
            if index in exempt_of:
                exempt_of[index].waived += 1
                continue
            violations.append((port, register, source, pin))
            found += 1
        print(f"reset {port}: {len(cleared)} registers cleared, {nets} nets reached, {found} violations")
        if not cleared:
            print(f"ERROR reset {port} clears no register")
            failed = True
    for exemption in exemptions:
        print(f"exempt {exemption.pattern}: {exemption.matched} registers, {exemption.waived} crossings waived "
              f"({exemption.reason})")
    for note in sorted(notes):
        print(f"note: {note}")

    # Violations, then by group
    violations.sort(key=lambda item: (item[0], item[1].name))
    for port, register, source, pin in violations:
        print(f"VIOLATION {port} {register.domain} {register.name} <- {source} via {pin}")
    groups = collections.OrderedDict()
    for port, register, source, pin in violations:
        key = (port, register.domain, group_name(register.name))
        if key not in groups:
            groups[key] = [0, source]
        groups[key][0] += 1
    for (port, domain, name), (count, source) in groups.items():
        print(f"group {port} {domain} {name}: {count}, such as from {source}")
    per_port = collections.Counter(port for port, _, _, _ in violations)
    summary = ", ".join(f"{port} {per_port[port]}" for port in args.reset)
    print(f"{len(violations)} violations ({summary}), {len(registers)} registers, {time.time() - start:.1f} s")
    failed = failed or bool(violations)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=SEMANTICS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="gate-level Verilog netlist, flat or hierarchical")
    parser.add_argument("--liberty", action="append", default=[], metavar="LIB",
                        help="Liberty file, the first that holds a cell gives its model")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT",
                        help="asynchronous reset port")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=0|1",
                        help="port held for the case analysis")
    parser.add_argument("--exempt", action="append", default=[], metavar="PATTERN=REASON",
                        help="register instances (fnmatch) whose crossings are designed")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=ignore:REASON|CELL=register:PINS",
                        help="hard macro (fnmatch): inputs not judged, or a register cleared through PINS")
    args = parser.parse_args()
    try:
        status = run(args)
    except CheckError as error:
        print(f"ERROR {error}")
        status = 1
    except RecursionError:
        print("ERROR clock path too deep to trace")
        status = 1
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        status = 1
    print("check_reset_domains: FAIL" if status else "check_reset_domains: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
