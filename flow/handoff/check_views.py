#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py
# Ports, sizes and corners of a level's hand-off views
# ------------------------------------------------------------------------------
"""Check the hand-off views of one level against its routed netlist.

Every Liberty view and the abstract read back must hold exactly the ports
of the netlist's top module, the abstract must have the die's size and its
supply pins, and each SPEF must carry the capacitance scale of its corner.
"""

import argparse
import pathlib
import re
import sys

SCALES = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
SUPPLIES = {"VDD", "VSS"}


def netlist_ports(path, module):
    """Return the bit names of the module's ports in a flat Verilog netlist."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = set()
    for way, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                           match.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f"{path}: module {module} has no ports")
    return ports


def liberty_pins(path, cell):
    """Return the signal pins of the cell in a Liberty file, buses by bit."""
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M)
    if not start:
        raise ValueError(f"{path}: no cell {cell}")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text[start.end():], re.M))
    if not pins:
        raise ValueError(f"{path}: cell {cell} has no pins")
    return pins


def readback(path, level):
    """Return (size, {pin: signal type}) from the read-back log."""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"^macro {re.escape(level)} BLOCK size ([0-9.]+) ([0-9.]+)$", text, re.M)
    if not match:
        raise ValueError(f"{path}: the abstract of {level} was not read back as a block")
    pins = dict(re.findall(r"^lef pin (\S+) (\S+) \S+$", text, re.M))
    return (float(match.group(1)), float(match.group(2))), pins


def die_size(path):
    """Width and height of the DEF's die area in microns."""
    head = pathlib.Path(path).open().read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA (.*?);", head, re.M)
    if not units or not area:
        raise ValueError(f"{path}: no units or die area")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    scale = int(units.group(1))
    return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale


def spef_scale(path):
    with pathlib.Path(path).open() as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                return float(line.split()[1])
            if line.startswith("*NAME_MAP"):
                break
    raise ValueError(f"{path}: no capacitance unit")


def faults(ports, libraries, size, die, lef_pins, spefs):
    found = []
    for name, pins in libraries.items():
        if pins != ports:
            found.append(f"{name}: {len(ports - pins)} ports missing ({' '.join(sorted(ports - pins)[:5])}), "
                         f"{len(pins - ports)} pins not ports ({' '.join(sorted(pins - ports)[:5])})")
    signals = {pin for pin, kind in lef_pins.items() if kind not in ("POWER", "GROUND")}
    if signals != ports:
        found.append(f"abstract: {len(ports - signals)} ports missing, {len(signals - ports)} pins not ports")
    if not SUPPLIES <= set(lef_pins):
        found.append(f"abstract: supply pins {' '.join(sorted(SUPPLIES - set(lef_pins)))} missing")
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        found.append(f"abstract: size {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    for corner, scale in spefs.items():
        expected = SCALES[corner.split("_")[0]]
        if abs(scale - expected) > 1e-9:
            found.append(f"SPEF at {corner}: capacitance unit {scale} pF, expected {expected}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--readback", required=True, help="log of readback.tcl")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--self-test", action="store_true", help="also see the check miss on altered views")
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.level)
        libraries = {pathlib.Path(path).name: liberty_pins(path, args.level) for path in args.liberty}
        size, lef_pins = readback(args.readback, args.level)
        die = die_size(args.def_file)
        spefs = {}
        for entry in args.spef:
            corner, path = entry.split("=", 1)
            spefs[corner] = spef_scale(path)
    except (OSError, ValueError) as error:
        sys.exit(f"check_views.py: {error}")
    if len(libraries) != 3 or len(spefs) != 3:
        sys.exit("check_views.py: three Liberty views and three SPEF files are needed")

    found = faults(ports, libraries, size, die, lef_pins, spefs)
    for line in found:
        print(f"miss: {line}")
    print(f"views of {args.level}: {len(ports)} ports, {len(libraries)} Liberty views, abstract "
          f"{size[0]:.3f} x {size[1]:.3f} um, {len(spefs)} SPEF files: {'FAIL' if found else 'pass'}")

    if args.self_test:
        dropped = sorted(ports)[0]
        first = next(iter(libraries))
        slow, fast = sorted(spefs, key=lambda corner: -spefs[corner])[0], sorted(spefs, key=spefs.get)[0]
        cases = {
            "a port missing from a Liberty view": (
                {**libraries, first: libraries[first] - {dropped}}, size, lef_pins, spefs),
            "a pin missing from the abstract": (
                libraries, size, {pin: kind for pin, kind in lef_pins.items() if pin != dropped}, spefs),
            "the abstract without VSS": (
                libraries, size, {pin: kind for pin, kind in lef_pins.items() if pin != "VSS"}, spefs),
            "an abstract 1 um wide": (libraries, (1.0, size[1]), lef_pins, spefs),
            "slow and fast SPEF swapped": (
                libraries, size, lef_pins, {**spefs, slow: spefs[fast], fast: spefs[slow]}),
        }
        taken = [name for name, case in cases.items() if not faults(ports, case[0], case[1], die, case[2], case[3])]
        for name in taken:
            print(f"check_views.py self-test: {name} was taken")
        print(f"check_views.py self-test: {'failed' if taken else 'every altered view missed'}")
        found += taken

    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
