#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_macros_kept.py
# Macro places, die and pins of an ECO layout against its start
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"{path}: no {name} section")
    return found.group(1)


def macros(text, path, masters):
    places = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        if not any(re.fullmatch(pattern, master) for pattern in masters):
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            sys.exit(f"{path}: macro {name} has no place")
        places[name] = (master, place.group(2), place.group(3), place.group(4))
    if not places:
        sys.exit(f"{path}: no macro found")
    return places


def pins(text, path):
    shapes = {}
    for entry in section(text, "PINS", path).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        shapes[fields[1]] = " ".join(re.findall(r"\+ (?:LAYER|PLACED|FIXED) [^+]*", entry))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro", action="append", required=True, help="regular expression of macro masters")
    args = parser.parse_args()

    start = open(args.start).read()
    eco = open(args.eco).read()
    faults = []

    die_start = re.search(r"DIEAREA (.*?);", start).group(1)
    die_eco = re.search(r"DIEAREA (.*?);", eco).group(1)
    if die_start != die_eco:
        faults.append(f"die differs: {die_eco.strip()} against {die_start.strip()}")

    kept = macros(start, args.start, args.macro)
    moved = macros(eco, args.eco, args.macro)
    for name, place in kept.items():
        if moved.get(name) != place:
            faults.append(f"macro {name}: {moved.get(name)} against {place}")
    for name in moved.keys() - kept.keys():
        faults.append(f"macro {name} is new")

    pins_start = pins(start, args.start)
    pins_eco = pins(eco, args.eco)
    if pins_start.keys() != pins_eco.keys():
        faults.append(f"pin names differ: {len(pins_eco)} against {len(pins_start)}")
    for name in pins_start.keys() & pins_eco.keys():
        if pins_start[name] != pins_eco[name]:
            faults.append(f"pin {name} moved")

    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit(f"{args.eco}: {len(faults)} differences from {args.start}")
    print(f"{args.eco}: die, {len(kept)} macros and {len(pins_start)} pins as in {args.start}")


if __name__ == "__main__":
    main()
