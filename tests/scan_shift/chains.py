# ------------------------------------------------------------------------------
# chains.py
# Scan chain tracing through a flat netlist
# ------------------------------------------------------------------------------

import re


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.register = False
        self.clock_gate = False


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)

    cells = {}
    stack = []
    cell = None
    pin = None
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text):
        group, argument, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, LibertyCell(argument))
            elif group in ("ff", "latch") and cell and len(stack) == 3:
                cell.register = True
            elif group == "pin" and cell and len(stack) == 3:
                pin = argument
        elif match.group(0) == "}":
            if not stack:
                raise TraceError(f"unbalanced braces in {path}")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed == "pin" and len(stack) == 2:
                pin = None
        elif cell is not None:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                cell.clock_gate = True
            elif pin and len(stack) == 3 and attribute == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif pin and len(stack) == 3 and attribute == "function":
                cell.outputs[pin] = value
    if stack:
        raise TraceError(f"unbalanced braces in {path}")
    return cells


# Boolean functions of Liberty in three values, None standing for unknown
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise TraceError(f"bad function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise TraceError(f"bad function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise TraceError(f"bad function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise TraceError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise TraceError(f"{path}: expected '{expected}' at '{token}' (token {position})")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_token():
        token = take()
        if not re.match(r"[A-Za-z_\\]", token):
            raise TraceError(f"{path}: expected a name at '{token}'")
        return token

    def range_of():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        token = peek()
        if token == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take()
                    continue
                take("}")
                return bits
        if token is not None and "'" in token:
            take()
            return constant_bits(token)
        name = name_token()
        if peek() == "[":
            take()
            first = int(take())
            if peek() == ":":
                take()
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return bits_of(name, module.ranges)

    while position < len(tokens):
        take("module")
        module = Module(name_token())
        if peek() == "(":
            take()
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                span = range_of() if peek() == "[" else None
                while True:
                    name = name_token()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise TraceError(f"{path}: assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.instances.append(("assign", f"assign {target}", {"A": [source], "X": [target]}))
            elif re.match(r"[A-Za-z_\\]", keyword):
                cell = keyword
                if peek() == "#":
                    raise TraceError(f"{path}: parameters of {cell} are not read")
                instance = name_token()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name_token()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
            else:
                raise TraceError(f"{path}: cannot read '{keyword}' in {module.name}")
        take("endmodule")
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Design:
    """One flat module with its cells' pin directions and the shift mode constants."""

    def __init__(self, module, liberty, blocks, constants):
        self.module = module
        self.liberty = liberty
        self.blocks = blocks
        self.port_bits = {}
        for port in module.ports:
            for bit in bits_of(port, module.ranges):
                self.port_bits[bit] = module.directions.get(port)

        self.loads = {}
        self.driver = {}
        self.cells = []
        for cell, instance, pins in module.instances:
            bit_pins = {}
            if cell in blocks:
                block = blocks[cell]
                for pin, nets in pins.items():
                    names = bits_of(pin, block.module.ranges)
                    if len(names) != len(nets):
                        raise TraceError(f"{instance}: pin {pin} has {len(nets)} bits, {cell} has {len(names)}")
                    bit_pins.update(zip(names, nets))
            elif cell in liberty or cell == "assign":
                for pin, nets in pins.items():
                    if len(nets) > 1:
                        raise TraceError(f"{instance}: pin {pin} of {cell} has {len(nets)} bits")
                    if nets:
                        bit_pins[pin] = nets[0]
            else:
                # Macros without a Liberty cell here are kept as loads only
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        bit_pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            index = len(self.cells)
            self.cells.append((cell, instance, bit_pins))
            for pin, net in bit_pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        raise TraceError(f"net {net} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

        self.constant = dict(constants)
        self.propagate_constants()

    def is_output(self, cell, pin):
        if cell == "assign":
            return pin == "X"
        if cell in self.blocks:
            port = re.sub(r"\[\d+\]$", "", pin)
            return self.blocks[cell].module.directions.get(port) == "output"
        library = self.liberty.get(cell)
        return library is not None and pin in library.outputs

    def function(self, cell):
        if cell == "assign":
            return {"X": ("pin", "A")}, ["A"]
        library = self.liberty.get(cell)
        if library is None or library.register or library.clock_gate:
            return None, None
        functions = {}
        for pin, text in library.outputs.items():
            if text is None:
                return None, None
            functions[pin] = parse_function(text)
        return functions, library.inputs

    def propagate_constants(self):
        for net in list(self.loads) + list(self.driver):
            if net in ("1'b0", "1'b1"):
                self.constant[net] = int(net[-1])
        pending = [index for index in range(len(self.cells))]
        while pending:
            index = pending.pop()
            cell, _, pins = self.cells[index]
            functions, inputs = self.function(cell)
            if functions is None:
                continue
            values = {pin: self.constant.get(pins.get(pin)) for pin in inputs}
            for pin, tree in functions.items():
                net = pins.get(pin)
                if net is None or net in self.constant:
                    continue
                value = evaluate(tree, values)
                if value is not None:
                    self.constant[net] = value
                    pending.extend(load for load, _ in self.loads.get(net, []))

    def pass_through(self, index, pin):
        """Output net and inversion of a cell that passes pin under the constants, else None."""
        cell, _, pins = self.cells[index]
        functions, inputs = self.function(cell)
        if functions is None or len(functions) != 1:
            return None
        output, tree = next(iter(functions.items()))
        values = {name: self.constant.get(pins.get(name)) for name in inputs}
        values[pin] = 0
        low = evaluate(tree, values)
        values[pin] = 1
        high = evaluate(tree, values)
        if (low, high) == (0, 1):
            return pins.get(output), False
        if (low, high) == (1, 0):
            return pins.get(output), True
        return None

    def is_scan_flop(self, cell):
        library = self.liberty.get(cell)
        return library is not None and library.register and "SCD" in library.inputs

    def registers(self):
        return [index for index, (cell, _, _) in enumerate(self.cells)
                if cell in self.liberty and self.liberty[cell].register]

    def clock_source(self, net):
        """Port that a clock net comes from, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in self.port_bits:
                return net
            if net not in self.driver:
                return None
            index, _ = self.driver[net]
            cell, _, pins = self.cells[index]
            library = self.liberty.get(cell)
            if library is not None and library.clock_gate:
                net = pins.get("CLK")
                continue
            functions, inputs = self.function(cell)
            if functions is None or len(inputs) != 1:
                return None
            net = pins.get(inputs[0])
        return None


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def next_elements(design, net, inverted, out_prefix):
    """Scan elements and scan outputs reached from a net through passing cells."""
    found = []
    stack = [(net, inverted, 0)]
    seen = set()
    while stack:
        net, inverted, depth = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if depth > 64:
            raise TraceError(f"more than 64 passing cells after net {net}")
        if net.startswith(out_prefix + "[") and design.port_bits.get(net) == "output":
            found.append(("port", net, inverted))
        for index, pin in design.loads.get(net, []):
            cell, _, _ = design.cells[index]
            if pin == "SCD" and design.is_scan_flop(cell):
                found.append(("flop", index, inverted))
            elif cell in design.blocks:
                if pin in design.blocks[cell].chains:
                    found.append(("block", (index, pin), inverted))
            else:
                passed = design.pass_through(index, pin)
                if passed is not None:
                    stack.append((passed[0], inverted ^ passed[1], depth + 1))
    return found


def trace(design, in_prefix="scan_in", out_prefix="scan_out"):
    """Chains from each scan input port bit, with their elements, length and end."""
    chains = {}
    flop_chain = {}
    for port, direction in design.port_bits.items():
        if direction != "input" or not port.startswith(in_prefix + "["):
            continue
        bit = int(port[len(in_prefix) + 1:-1])
        chain = {"input": port, "output": None, "length": 0, "inverted": False,
                 "elements": [], "clocks": set(), "error": None}
        chains[bit] = chain
        net = port
        inverted = False
        try:
            while True:
                found = next_elements(design, net, inverted, out_prefix)
                if not found:
                    raise TraceError(f"ends after {describe(design, chain)} on net {net}, "
                                     "which reaches no scan input or scan output")
                if len(found) > 1:
                    names = ", ".join(element_name(design, kind, item) for kind, item, _ in found[:4])
                    raise TraceError(f"forks after {describe(design, chain)} to {names}")
                kind, item, inverted = found[0]
                if kind == "port":
                    chain["output"] = item
                    chain["inverted"] = inverted
                    break
                if kind == "flop":
                    if item in flop_chain:
                        raise TraceError(f"reaches {design.cells[item][1]} again, "
                                         f"which is on chain {flop_chain[item]}")
                    flop_chain[item] = bit
                    cell, instance, pins = design.cells[item]
                    chain["elements"].append(instance)
                    chain["length"] += 1
                    chain["clocks"].add(design.clock_source(pins.get("CLK")))
                    net = pins.get("Q")
                else:
                    index, pin = item
                    cell, instance, pins = design.cells[index]
                    inner = design.blocks[cell].chains[pin]
                    if (index, pin) in flop_chain:
                        raise TraceError(f"reaches {instance}.{pin} again")
                    flop_chain[(index, pin)] = bit
                    chain["elements"].append(f"{instance}.{pin}")
                    chain["length"] += inner["length"]
                    for clock in inner["clocks"]:
                        chain["clocks"].add(design.clock_source(pins.get(clock)))
                    inverted ^= inner["inverted"]
                    net = pins.get(inner["output"])
        except TraceError as error:
            chain["error"] = str(error)
    unchained = [design.cells[index][1] for index in design.registers() if index not in flop_chain]
    return chains, unchained


def element_name(design, kind, item):
    if kind == "port":
        return item
    if kind == "flop":
        return design.cells[item][1]
    return f"{design.cells[item[0]][1]}.{item[1]}"


def describe(design, chain):
    if not chain["elements"]:
        return chain["input"]
    return f"{chain['length']} flops at {chain['elements'][-1]}"


class Block:
    """A hardened block seen from its parent, by the chains traced inside it."""

    def __init__(self, design, chains):
        self.module = design.module
        self.chains = {}
        for bit, chain in chains.items():
            if chain["error"] is None:
                self.chains[chain["input"]] = chain
