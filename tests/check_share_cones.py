#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_share_cones.py
# Masked S-box register cones against the share model
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Share model
# ------------------------------------------------------------------------------

def load_sharing(name):
    from model import leakage
    try:
        return leakage.sharing(name)
    except ValueError as error:
        raise CheckError(str(error))


class ShareTable:
    """Allowed sources of every share bit of every register, by register name."""

    def __init__(self, sharing):
        self.registers = list(sharing.registers)
        self.width = {register.name: register.width for register in self.registers}
        self.support = {}
        self.fresh = {}
        inputs = set()
        for register in self.registers:
            for share in range(3):
                support = [set(bits) for bits in sharing.cone_support(register, share)]
                fresh = [set(bits) for bits in sharing.fresh_support(register, share)]
                if len(support) != register.width or len(fresh) != register.width:
                    raise CheckError(f"share model gives {len(support)} cone bits for {register.name}")
                self.support[register.name, share] = support
                self.fresh[register.name, share] = fresh
                inputs |= {group for bits in support for group, _, _ in bits if group not in self.width}
        if inputs - {"in_share"}:
            raise CheckError(f"share model reads inputs {sorted(inputs)}, the netlist maps only in_share")

    def input_shares(self, name, share):
        return {source_share for bits in self.support[name, share] for group, source_share, _ in bits
                if group == "in_share"}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_STATEMENT = re.compile(r"""\s*(?:
      (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
    | (?P<end>\})\s*;?
    | (?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*?)\s*(?:;|\n)
    | (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?
    )""", re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_tree(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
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
            args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
            group = Group(match.group("group"), args)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("end"):
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.pins = {}
        self.buses = {}
        self.data_pins = []
        self.roles = {}


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def register_pins(cell, group):
    """Functional data pins of a flop or latch, and the role of every other input."""
    storage = group.find("ff") + group.find("latch") + group.find("ff_bank") + group.find("latch_bank")
    scan = {pin for pin, role in cell.roles.items() if role in ("scan in", "scan enable")}
    test = group.find("test_cell")
    if test and (test[0].find("ff") or test[0].find("latch")):
        core = (test[0].find("ff") + test[0].find("latch"))[0]
        data = pin_names(core.attributes.get("next_state") or core.attributes.get("data_in"))
    else:
        data = set()
        for core in storage:
            data |= pin_names(core.attributes.get("next_state") or core.attributes.get("data_in"))
        data -= scan
    for core in storage:
        for pin in pin_names(core.attributes.get("clocked_on")) | pin_names(core.attributes.get("enable")):
            cell.roles.setdefault(pin, "clock")
        for pin in pin_names(core.attributes.get("clear")):
            cell.roles.setdefault(pin, "clear")
        for pin in pin_names(core.attributes.get("preset")):
            cell.roles.setdefault(pin, "preset")
    cell.data_pins = sorted(pin for pin in data if cell.pins.get(pin) == "input")
    for pin in cell.data_pins:
        cell.roles[pin] = "data"


def read_liberty(path, cells):
    root = read_liberty_tree(path)
    for library in root.find("library"):
        types = {}
        for group in library.find("type"):
            first = int(group.attributes.get("bit_from", 0))
            last = int(group.attributes.get("bit_to", 0))
            types[group.args[0]] = (first, last)
        for group in library.find("cell"):
            cell = Cell(group.args[0])
            for pin in group.find("pin"):
                for name in pin.args:
                    cell.pins[name] = pin.attributes.get("direction", "")
                    role = pin.attributes.get("nextstate_type")
                    if role in ("scan_in", "scan_enable"):
                        cell.roles[name] = role.replace("_", " ")
                    elif pin.attributes.get("clock") == "true":
                        cell.roles[name] = "clock"
            for bus in group.find("bus"):
                name = bus.args[0]
                span = types.get(bus.attributes.get("bus_type"))
                if span is None:
                    raise CheckError(f"{path}: bus {name} of {cell.name} has no type")
                step = -1 if span[0] >= span[1] else 1
                bits = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]
                cell.buses[name] = (bus.attributes.get("direction", ""), bits)
                for bit in bits:
                    cell.pins[bit] = cell.buses[name][0]
            if group.find("ff") or group.find("latch") or group.find("ff_bank") or group.find("latch_bank"):
                cell.kind = "register"
                register_pins(cell, group)
            elif "clock_gating_integrated_cell" in group.attributes:
                cell.kind = "clock gate"
            elif group.find("memory") or group.attributes.get("is_macro_cell") == "true":
                cell.kind = "block"
            elif group.find("statetable"):
                cell.kind = "register"
            cells[cell.name] = cell
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)
BIT_SELECT = re.compile(r"(.*)\[(\d+)\]$")


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


class Instance:
    def __init__(self, cell, name, pins, spelling):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.spelling = spelling


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.ports = {}
        self.port_names = set()
        self.ranges = {}
        self.instances = []
        self.spelling = {}
        self.read(path)
        self.connect()

    # Parser
    def read(self, path):
        with open(path) as handle:
            self.text = handle.read()
        tokens = [token for token in VERILOG_TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.take("module")
        self.module = self.name()
        header = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.name()
                header.append(token)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                for left, right in zip(target, source):
                    self.instances.append(Instance("assign", f"assign {left}", {"A": [right], "Y": [left]}, None))
            elif re.match(r"[A-Za-z_\\]", keyword):
                self.instance(keyword)
            else:
                self.fail(f"cannot read '{keyword}'")
        self.take("endmodule")
        if self.position != len(tokens):
            self.fail("text after endmodule (only one module is read)")
        for port in header:
            if port not in self.port_names:
                raise CheckError(f"{path}: port {port} has no direction")
        del self.tokens

    def fail(self, message):
        count = 0
        line = 1
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group(0).startswith(("//", "/*")):
                continue
            count += 1
            if count >= self.position:
                line = self.text.count("\n", 0, match.start()) + 1
                break
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            name = token[1:]
            self.spelling.setdefault(name, token + " ")
            return name
        if not re.match(r"[A-Za-z_]", token) or token in ("module", "endmodule", "assign"):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def declaration(self, keyword):
        span = None
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            span = (first, last)
        while True:
            name = self.name()
            if span:
                self.ranges[name] = span
            if keyword != "wire":
                self.port_names.add(name)
                step = -1 if span and span[0] >= span[1] else 1
                bits = [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)] if span else [name]
                for bit in bits:
                    self.ports[bit] = keyword
            if self.take() == ";":
                return
            if self.tokens[self.position - 1] != ",":
                self.fail("expected ',' or ';' in a declaration")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
                if self.tokens[self.position - 1] != ",":
                    self.fail("expected ',' or '}' in a concatenation")
        if token is not None and "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def instance(self, cell):
        if cell.startswith("\\"):
            cell = cell[1:]
        if self.peek() == "#":
            self.fail(f"parameters of {cell} are not read")
        start = self.position
        name = self.name()
        spelling = self.tokens[start]
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        self.instances.append(Instance(cell, name, pins, spelling))

    # Connectivity
    def connect(self):
        for name in self.spelling:
            found = BIT_SELECT.match(name)
            if found and found.group(1) in self.ranges:
                raise CheckError(f"{self.path}: net {name} is both a bus bit and an escaped name")
        self.driver = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for index, instance in enumerate(self.instances):
            if instance.cell == "assign":
                self.add_driver(instance.pins["Y"][0], (index, "Y"))
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                hint = " (the top needs --lane-views)" if instance.cell == "echidna_lane" else ""
                raise CheckError(f"{self.path}: cell {instance.cell} of {instance.name} has no Liberty{hint}")
            bit_pins = {}
            for pin, nets in instance.pins.items():
                if pin in cell.buses:
                    bits = cell.buses[pin][1]
                    if len(bits) != len(nets):
                        raise CheckError(f"{instance.name}: pin {pin} has {len(nets)} bits, "
                                         f"{cell.name} has {len(bits)}")
                    bit_pins.update(zip(bits, nets))
                elif pin in cell.pins:
                    if len(nets) > 1:
                        raise CheckError(f"{instance.name}: pin {pin} has {len(nets)} bits")
                    if nets:
                        bit_pins[pin] = nets[0]
                else:
                    raise CheckError(f"{instance.name}: {cell.name} has no pin {pin}")
            instance.pins = bit_pins
            for pin, net in bit_pins.items():
                if cell.pins[pin] == "output":
                    self.add_driver(net, (index, pin))

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"{self.path}: constant {net} is driven by {self.describe(driver)}")
        if net in self.driver:
            raise CheckError(f"{self.path}: net {net} has two drivers, {self.describe(self.driver[net])} "
                             f"and {self.describe(driver)}")
        self.driver[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.instances[driver[0]].name} pin {driver[1]}"

    def net_spelling(self, net):
        if net in self.spelling:
            return self.spelling[net]
        found = BIT_SELECT.match(net)
        if re.fullmatch(r"[A-Za-z_][\w$]*", net) or (found and found.group(1) in self.ranges):
            return net
        return "\\" + net + " "


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

class Cones:
    """Boundary of the combinational fan-in of nets: flops, ports, blocks and ties."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.active = set()

    def step(self, net):
        if net.startswith("1'b"):
            return "boundary", ("constant", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "boundary", ("undriven", net)
        if driver[0] == "port":
            return "boundary", ("port", net)
        index, pin = driver
        instance = self.netlist.instances[index]
        if instance.cell == "assign":
            return "gate", instance.pins["A"]
        cell = self.netlist.cells[instance.cell]
        if cell.kind == "register":
            return "boundary", ("flop", index)
        if cell.kind in ("block", "clock gate"):
            return "boundary", (cell.kind, index, pin)
        inputs = [instance.pins[name] for name, direction in cell.pins.items()
                  if direction == "input" and name in instance.pins]
        if not inputs:
            return "boundary", ("constant", instance.cell)
        return "gate", inputs

    def of(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            kind, value = self.step(current)
            if kind == "boundary":
                self.memo[current] = frozenset((value,))
                continue
            if expanded:
                self.memo[current] = frozenset().union(*(self.memo[source] for source in value))
                self.active.discard(current)
                continue
            if current in self.active:
                raise CheckError(f"combinational loop through net {current}")
            self.active.add(current)
            stack.append((current, True))
            for source in value:
                if source not in self.memo:
                    if source in self.active:
                        raise CheckError(f"combinational loop through net {source}")
                    stack.append((source, False))
        return self.memo[net]


# ------------------------------------------------------------------------------
# Source classes
# ------------------------------------------------------------------------------

# Each level names its S-box instances, where their fresh bits and input
# shares come from, which other registers and ports hold share data, and
# which register names are S-box share registers.

SBOX_BIT = re.compile(r"(?P<scope>.*\.u_sbox)\.(?P<register>\w+)\[(?P<index>\d+)\]")


def register_name(instance):
    return instance.name.split("$")[0]


class Source:
    def __init__(self, kind, name, share=None, bit=None, register=None, note=None):
        self.kind = kind
        self.name = name
        self.share = share
        self.bit = bit
        self.register = register
        self.note = note


def word_bit(index, sbox):
    """Bit of S-box `sbox`'s input byte fed by bit `index` of a 128-bit lane word."""
    if index < 96 and (index % 32) // 8 == sbox:
        return index % 8
    return None


class LaneLevel:
    module = "echidna_lane"
    scopes = [f"u_datapath{datapath}.g_sbox[{sbox}].u_sbox" for datapath in range(2) for sbox in range(4)]
    data_ports = ("in_data[", "mask_data[", "kw_data[")
    data_registers = ("split[", "spare[", "kw_data_q[", "out_data[", "u_datapath0.", "u_datapath1.")
    fresh_text = "mask_q[14k+13:14k] of the lane's mask pin register"

    def __init__(self, table):
        self.table = table

    def classify(self, name, scope):
        datapath = scope.split(".")[0]
        sbox = int(re.search(r"g_sbox\[(\d+)\]", scope).group(1))
        found = SBOX_BIT.fullmatch(name)
        if found and found.group("register") in self.table.width:
            return sbox_source(self.table, name, found, scope)
        found = re.fullmatch(r"mask_q\[(\d+)\]", name)
        if found:
            index = int(found.group(1)) - 14 * sbox
            if 0 <= index < 14:
                return Source("fresh", name, bit=index)
            return Source("foreign", name, note="a fresh bit of another S-box")
        found = re.fullmatch(r"block_share([012])\[(\d+)\]", name)
        if found:
            return Source("input", name, share=int(found.group(1)), bit=word_bit(int(found.group(2)), sbox))
        found = re.fullmatch(r"(u_datapath\d)\.g_slot\[\d+\]\.g_share\[([012])\]\.words\[(\d+)\]", name)
        if found and found.group(1) == datapath:
            return Source("input", name, share=int(found.group(2)), bit=word_bit(int(found.group(3)), sbox))
        found = re.fullmatch(r"(u_datapath\d)\.round_key\[(\d+)\]", name)
        if found and found.group(1) == datapath and int(found.group(2)) < 96:
            index = int(found.group(2))
            return Source("input", name, share=index // 32, bit=word_bit(index % 32, sbox))
        if name.startswith(self.data_registers):
            return Source("foreign", name, note="share data outside this S-box's sources")
        return Source("control", name)


class TopLevel:
    module = "echidna_ce"
    scopes = ["u_smru.u_sbox"]
    data_ports = ("s_axis_tdata[", "key_data[", "seed_data[", "ring_in_data[")
    data_registers = ("u_smru.u_key_state.", "u_smru.u_tweak_state.", "u_smru.result[", "u_smru.rk_data[",
                      "u_smru.tw_rsp_tweak[", "u_maskgen.", "u_dispatch.", "u_ring.")
    fresh_text = "s0 ^ s1 of the state flops of mask generator 4"

    def __init__(self, table):
        self.table = table

    def classify(self, name, scope):
        found = SBOX_BIT.fullmatch(name)
        if found and found.group("register") in self.table.width:
            return sbox_source(self.table, name, found, scope)
        # Fresh bit f is s0[f] ^ s1[f] of generator 4, straight from its state flops
        found = re.fullmatch(r"u_maskgen\.g_generator\[(\d+)\]\.u_generator\.state\[(\d+)\]", name)
        if found:
            index = int(found.group(2)) % 64
            if found.group(1) == "4" and index < 14:
                return Source("fresh", name, bit=index)
            return Source("foreign", name, note="a mask generator bit outside this S-box's fresh bits")
        found = re.fullmatch(r"u_smru\.sbox_word\[(\d+)\]", name)
        if found and int(found.group(1)) < 96:
            index = int(found.group(1))
            bit = index % 32 - 24 if index % 32 >= 24 else None
            return Source("input", name, share=index // 32, bit=bit)
        if name.startswith(self.data_registers):
            return Source("foreign", name, note="share data outside this S-box's sources")
        return Source("control", name)


LEVELS = (LaneLevel, TopLevel)


def sbox_source(table, name, found, scope):
    register = found.group("register")
    index = int(found.group("index"))
    width = table.width[register]
    if found.group("scope") != scope:
        return Source("foreign", name, note="a register of another S-box")
    if index >= 3 * width:
        return Source("foreign", name, note=f"outside the {3 * width} bits of {register}")
    return Source("register", name, share=index // width, bit=index % width, register=register)


def classify_boundary(level, netlist, key, scope):
    kind = key[0]
    if kind == "flop":
        return level.classify(register_name(netlist.instances[key[1]]), scope)
    if kind == "port":
        if key[1].startswith(level.data_ports):
            return Source("foreign", f"port {key[1]}", note="a data or mask port")
        return Source("control", f"port {key[1]}")
    if kind == "block":
        instance = netlist.instances[key[1]]
        return Source("foreign", f"{instance.name} pin {key[2]}", note=f"an output of {instance.cell}")
    if kind == "clock gate":
        return Source("control", f"{netlist.instances[key[1]].name} pin {key[2]}")
    if kind == "constant":
        return Source("constant", key[1])
    return Source("foreign", f"net {key[1]}", note="an undriven net")


# ------------------------------------------------------------------------------
# S-box registers
# ------------------------------------------------------------------------------

def sbox_flops(netlist, table, level):
    """Flop of every share bit of every S-box register, by scope, register and index."""
    flops = {}
    for index, instance in enumerate(netlist.instances):
        if instance.cell == "assign" or netlist.cells[instance.cell].kind != "register":
            continue
        found = SBOX_BIT.fullmatch(register_name(instance))
        if not found or found.group("register") not in table.width:
            continue
        key = (found.group("scope"), found.group("register"), int(found.group("index")))
        if key in flops:
            raise CheckError(f"two flops for {register_name(instance)}: "
                             f"{netlist.instances[flops[key]].name} and {instance.name}")
        flops[key] = index
    return flops


def data_nets(netlist, index):
    instance = netlist.instances[index]
    cell = netlist.cells[instance.cell]
    if not cell.data_pins:
        raise CheckError(f"{instance.name}: no data pin found in the Liberty of {cell.name}")
    nets = []
    for pin in cell.data_pins:
        if pin not in instance.pins:
            raise CheckError(f"{instance.name}: data pin {pin} is not connected")
        nets.append(instance.pins[pin])
    return nets


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.reads = 0
        self.extra = 0
        self.violations = 0


class Result:
    def __init__(self):
        self.violations = []
        self.levels = {name: Tally() for name in LEVEL_NAMES}
        self.stages = {}
        self.control = {}
        self.extra = {}
        self.uncovered = []


LEVEL_NAMES = {
    "register share": "S-box registers, share level",
    "register bit": "S-box registers, bit level",
    "fresh bit": "fresh bits, bit level",
    "input share": "input shares, share level",
    "input bit": "input shares, bit level",
    "other": "other share data",
}


def check(netlist, table, level, flops, exact_bits):
    cones = Cones(netlist)
    result = Result()
    for scope in level.scopes:
        for register in table.registers:
            width = register.width
            for index in range(3 * width):
                share, bit = divmod(index, width)
                boundary = set()
                for net in data_nets(netlist, flops[scope, register.name, index]):
                    boundary |= cones.of(net)
                stage = result.stages.setdefault(register.stage, [0, 0, 0])
                stage[0] += 1
                stage[1] += len(boundary)
                before = len(result.violations)
                seen = set()
                for key in boundary:
                    source = classify_boundary(level, netlist, key, scope)
                    seen |= judge(result, table, register, share, bit, source, f"{scope} {register.name}",
                                  exact_bits)
                stage[2] += len(result.violations) - before
                expected = set(table.support[register.name, share][bit])
                expected |= {("fresh", None, fresh) for fresh in table.fresh[register.name, share][bit]}
                for name in sorted(expected - seen, key=str):
                    result.uncovered.append(f"{scope} {register.name} share {share} bit {bit}: "
                                            f"{' '.join(str(part) for part in name if part is not None)}")
    return result


def judge(result, table, register, share, bit, source, where, exact_bits):
    """Holds one source against the model and returns the model sources it stands for."""
    support = table.support[register.name, share][bit]
    word = set().union(*table.support[register.name, share])
    where = f"{where} share {share} bit {bit}"

    def violation(name, text):
        result.levels[name].violations += 1
        result.violations.append(f"{where}: {text}")

    def beyond(name, group, source_bit):
        result.levels[name].extra += 1
        entry = result.extra.setdefault((register.name, bit, group), [set(), set(), 0])
        entry[0].add(source_bit)
        entry[1].add(share)
        entry[2] += 1
        if exact_bits:
            violation(name, f"reads {source.name}, which the model does not list for this bit")

    if source.kind == "register":
        result.levels["register share"].reads += 1
        shares = sorted({s for group, s, _ in word if group == source.register})
        if source.share not in shares:
            violation("register share", f"reads {source.register} share {source.share} ({source.name}), "
                                        f"a share it must not see: the model allows {source.register} "
                                        f"shares {join(shares)}")
            return set()
        result.levels["register bit"].reads += 1
        bit_source = (source.register, source.share, source.bit)
        if bit_source not in support:
            if bit_source in word:
                beyond("register bit", source.register, source.bit)
            else:
                violation("register bit", f"reads {source.name}, a bit that no bit of this share depends on")
        return {bit_source}

    if source.kind == "fresh":
        result.levels["fresh bit"].reads += 1
        fresh = table.fresh[register.name, share]
        if source.bit not in fresh[bit]:
            if source.bit in set().union(*fresh):
                beyond("fresh bit", "fresh", source.bit)
            else:
                violation("fresh bit", f"reads fresh bit {source.bit} ({source.name}), the model allows "
                                       f"fresh bits {join(sorted(fresh[bit]))}")
        return {("fresh", None, source.bit)}

    if source.kind == "input":
        result.levels["input share"].reads += 1
        shares = sorted({s for group, s, _ in word if group == "in_share"})
        if source.share not in shares:
            violation("input share", f"reads in_share {source.share} ({source.name}), a third share: "
                                     f"the model allows in_share {join(shares)}")
            return set()
        result.levels["input bit"].reads += 1
        bit_source = ("in_share", source.share, source.bit)
        if source.bit is None:
            violation("input bit", f"reads {source.name}, outside this S-box's input byte")
        elif bit_source not in support:
            if bit_source in word:
                beyond("input bit", "in_share", source.bit)
            else:
                violation("input bit", f"reads {source.name}, a bit that no bit of this share depends on")
        return {bit_source}

    if source.kind == "foreign":
        result.levels["other"].reads += 1
        violation("other", f"reads {source.name}, {source.note}")
    elif source.kind == "control":
        entry = result.control.setdefault(re.sub(r"\[\d+\]", "", source.name), [set(), set()])
        entry[0].add(source.name)
        entry[1].add(register.name)
    return set()


def join(values):
    return ", ".join(str(value) for value in values) if values else "none"


# ------------------------------------------------------------------------------
# Bad copy
# ------------------------------------------------------------------------------

def third_share_flop(netlist, table, level, flops, scope, third):
    """A flop of input share `third`, from the cone of a register share that may read it."""
    cones = Cones(netlist)
    for register in table.registers:
        for share in range(3):
            if third not in table.input_shares(register.name, share):
                continue
            for net in data_nets(netlist, flops[scope, register.name, share * register.width]):
                for key in sorted(cones.of(net), key=str):
                    if key[0] != "flop":
                        continue
                    source = level.classify(register_name(netlist.instances[key[1]]), scope)
                    if source.kind == "input" and source.share == third and source.bit is not None:
                        return key[1]
    raise CheckError(f"no flop of in_share {third} found in {scope}")


def write_joined_copy(netlist, table, level, flops, path):
    """Copy of the netlist with one gate of a stage 1 cone reading a third input share."""
    scope = level.scopes[0]
    target = next(((register, share) for register in table.registers for share in range(3)
                   if len(table.input_shares(register.name, share)) == 2), None)
    if target is None:
        raise CheckError("the share model has no register that reads two input shares")
    register, share = target
    third = ({0, 1, 2} - table.input_shares(register.name, share)).pop()
    source_flop = third_share_flop(netlist, table, level, flops, scope, third)
    source_instance = netlist.instances[source_flop]
    source_cell = netlist.cells[source_instance.cell]
    output = next(pin for pin, direction in source_cell.pins.items()
                  if direction == "output" and pin in source_instance.pins)
    source_net = source_instance.pins[output]

    # First gate with two or more inputs behind the register bit's data pin
    net = data_nets(netlist, flops[scope, register.name, share * register.width])[0]
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            raise CheckError(f"no gate found in the cone of {scope} {register.name}")
        instance = netlist.instances[driver[0]]
        cell = netlist.cells.get(instance.cell)
        if cell is None or cell.kind != "combinational":
            raise CheckError(f"no gate found in the cone of {scope} {register.name}")
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input" and pin in instance.pins]
        if len(inputs) >= 2:
            break
        net = instance.pins[inputs[0]]
    pin = inputs[0]

    text = netlist.text
    match = re.search(rf"(?<=\s){re.escape(instance.spelling)}\s*\(", text)
    if match is None:
        raise CheckError(f"instance {instance.name} not found in the netlist text")
    end = text.index(");", match.end())
    statement = text[match.start():end]
    edited, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                            lambda _: f".{pin}({netlist.net_spelling(source_net)})", statement)
    if count != 1:
        raise CheckError(f"pin {pin} of {instance.name} found {count} times")
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + edited + text[end:])
    print(f"wrote {path}: pin {pin} of {instance.name} ({instance.cell}) in the cone of "
          f"{scope} {register.name} share {share} bit 0 now reads {source_net}")
    print(f"expect: {scope} {register.name} share {share} bit 0: reads in_share {third} "
          f"({register_name(source_instance)}), a third share")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def default_liberty(args):
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            raise CheckError(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    cell_libs = args.cell_libs or os.environ.get("CELL_LIB_DIR") or os.path.join(platform, "lib")
    paths = [os.path.join(cell_libs, "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for sram in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist"):
        paths.append(os.path.join(srams, f"{sram}_slow_1p08V_125C.lib"))
    if args.lane_views:
        paths.append(os.path.join(args.lane_views, "echidna_lane_slow.lib"))
    return paths + args.liberty


def excluded_pins(netlist, flops):
    """Pins of the S-box flops' cells and of the clock gates that the cones do not follow."""
    lines = []
    for name in sorted({netlist.instances[index].cell for index in flops.values()}):
        cell = netlist.cells[name]
        roles = [f"{pin} ({role})" for pin, role in sorted(cell.roles.items()) if role != "data"]
        lines.append(f"{name}: data {join(cell.data_pins)}; not followed {join(roles)}")
    gates = sorted({instance.cell for instance in netlist.instances
                    if instance.cell in netlist.cells and netlist.cells[instance.cell].kind == "clock gate"})
    for name in gates:
        cell = netlist.cells[name]
        inputs = [pin for pin, direction in sorted(cell.pins.items()) if direction == "input"]
        lines.append(f"{name}: clock gate, a boundary, inputs {join(inputs)} not followed")
    return lines


def run(args):
    start = time.time()
    sharing = load_sharing(args.sharing)
    table = ShareTable(sharing)
    model_seconds = time.time() - start
    print(f"sharing {args.sharing}: {len(table.registers)} registers, "
          f"{3 * sum(table.width.values())} share bits per S-box, model read in {model_seconds:.1f} s")

    cells = {}
    for path in default_liberty(args):
        read_liberty(path, cells)
    netlist = Netlist(args.netlist, cells)
    level = next((level for level in LEVELS if level.module == netlist.module), None)
    if level is None:
        raise CheckError(f"module {netlist.module} is neither {' nor '.join(l.module for l in LEVELS)}")
    level = level(table)
    read_seconds = time.time() - start - model_seconds
    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances, "
          f"read in {read_seconds:.1f} s")

    # S-box registers
    flops = sbox_flops(netlist, table, level)
    found = sorted({scope for scope, _, _ in flops})
    if not found:
        raise CheckError("no S-box register found")
    missing = []
    for scope in level.scopes:
        for register in table.registers:
            for index in range(3 * register.width):
                if (scope, register.name, index) not in flops:
                    missing.append(f"{scope}.{register.name}[{index}]")
    extra = sorted(set(found) - set(level.scopes))
    extra += sorted(f"{scope}.{name}[{index}]" for scope, name, index in flops
                    if scope in level.scopes and index >= 3 * table.width[name])
    print(f"S-box instances: {len(found)} of {len(level.scopes)} expected, fresh bits from {level.fresh_text}")
    if missing or extra:
        for name in missing[:20]:
            print(f"missing S-box register bit {name}")
        for name in extra[:20]:
            print(f"unexpected S-box register {name}")
        print(f"{len(missing)} S-box register bits missing, {len(extra)} unexpected")
        print("FAIL")
        return 1

    if args.write_joined:
        write_joined_copy(netlist, table, level, flops, args.write_joined)
        return 0

    for line in excluded_pins(netlist, flops):
        print(f"pins: {line}")

    result = check(netlist, table, level, flops, args.exact_bits)
    for stage in sorted(result.stages):
        bits, reads, count = result.stages[stage]
        print(f"stage {stage}: {bits} register bits, {reads} boundary bits read, {count} violations")
    for name, label in LEVEL_NAMES.items():
        tally = result.levels[name]
        extra = f", {tally.extra} beyond the bit's function" if tally.extra else ""
        print(f"{label + ':':32s} {tally.reads:6d} reads{extra}, {tally.violations} violations")
    for (register, bit, group), (bits, shares, count) in sorted(result.extra.items()):
        print(f"beyond the function: {register} bit {bit} of shares {join(sorted(shares))} reads {group} "
              f"bits {join(sorted(bits))} of its own source shares, {count} reads")
    for name in sorted(result.control):
        bits, registers = result.control[name]
        print(f"control: {name} ({len(bits)} bits) in cones of {join(sorted(registers))}")
    if not result.control:
        print("control: none")

    # A cone without a source that its function depends on is not the model's
    # function, so the names or the sharing do not fit this netlist.
    print(f"model sources absent from the cones: {len(result.uncovered)}")
    for line in result.uncovered[:args.show]:
        print(f"ABSENT {line}")
    violations = result.violations
    for line in violations[:args.show]:
        print(f"VIOLATION {line}")
    if len(violations) > args.show:
        print(f"... {len(violations) - args.show} more violations")
    print(f"{len(violations)} violations, {len(result.uncovered)} absent sources, {time.time() - start:.1f} s")
    failed = violations or result.uncovered
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Masked S-box register cones against the share model")
    parser.add_argument("netlist", help="final netlist of echidna_lane or echidna_ce")
    parser.add_argument("--sharing", choices=("1.3", "2.0"), default="1.3")
    parser.add_argument("--cell-libs", help="folder of the standard-cell Liberty files (default: the kit's)")
    parser.add_argument("--lane-views", help="folder of the lane's Liberty views, for the top")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file")
    parser.add_argument("--exact-bits", action="store_true",
                        help="fail on any source bit that the bit's function does not depend on")
    parser.add_argument("--show", type=int, default=50, help="violations printed")
    parser.add_argument("--write-joined", metavar="COPY",
                        help="write a copy in which one stage 1 cone reads a third share, and stop")
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        print(f"error: {error}")
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
