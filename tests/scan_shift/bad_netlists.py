# ------------------------------------------------------------------------------
# bad_netlists.py
# Scripted netlist edits for the scan shift self-test
# ------------------------------------------------------------------------------

import re

import chains

PIN = r"\.{pin}\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01])\s*\)"


def instance_span(text, cell, name):
    match = re.search(rf"\b{cell}\s+{re.escape(name)}\s*\(", text)
    if match is None:
        raise chains.TraceError(f"instance {name} not found in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_expression(text, cell, name, pin):
    start, end = instance_span(text, cell, name)
    match = re.search(PIN.format(pin=pin), text[start:end])
    if match is None:
        raise chains.TraceError(f"pin {pin} of {name} not found")
    return match.group(1)


def set_pin(text, cell, name, pin, expression):
    start, end = instance_span(text, cell, name)
    block, count = re.subn(PIN.format(pin=pin), lambda _: f".{pin}({expression})", text[start:end])
    if count != 1:
        raise chains.TraceError(f"pin {pin} of {name} found {count} times")
    return text[:start] + block + text[end:]


def flop(design, chain, position):
    names = [name for name in chain["elements"] if "." not in name or name.startswith("\\")]
    instance = names[min(position, len(names) - 1)]
    cell = next(cell for cell, name, _ in design.cells if name == instance)
    return cell, instance


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def swap_scan_data(text, design, first, second):
    """Exchanges the scan data of flop 100 of one chain with flop 200 of another."""
    one = flop(design, first, 100)
    two = flop(design, second, 200)
    one_net = pin_expression(text, *one, "SCD")
    two_net = pin_expression(text, *two, "SCD")
    text = set_pin(text, *one, "SCD", two_net)
    return set_pin(text, *two, "SCD", one_net)


def tie_scan_data(text, design, chain):
    return set_pin(text, *flop(design, chain, 500), "SCD", "1'b0")


def tie_scan_enable(text, design, chain):
    return set_pin(text, *flop(design, chain, 300), "SCE", "1'b0")


def ungate_scan_outputs(text, design):
    """Replaces each gate that passes a chain to its scan output by a buffer."""
    count = 0
    for port in sorted(design.port_bits):
        if not port.startswith("scan_out[") or design.port_bits[port] != "output":
            continue
        net = port
        for _ in range(64):
            if net not in design.driver:
                break
            index, output = design.driver[net]
            cell, name, pins = design.cells[index]
            functions, inputs = design.function(cell)
            if functions is None:
                break
            if len(inputs) == 1:
                net = pins.get(inputs[0])
                continue
            passing = [pin for pin in inputs if design.pass_through(index, pin) == (net, False)]
            if len(passing) != 1:
                break
            source = pin_expression(text, cell, name, passing[0])
            start, end = instance_span(text, cell, name)
            text = text[:start] + f"sg13g2_buf_1 {name} (.A({source}), .X({net} ));" + text[end:]
            count += 1
            break
    return text, count
