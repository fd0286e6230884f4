#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_banned.py
# No cell of the kit update's banned list in a netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter


def banned_cells(list_file):
    cells = []
    for line in open(list_file):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        cells.append(line.split()[0])
    if not cells:
        sys.exit(f"{list_file}: no banned cell listed")
    return cells


def instances(netlist):
    text = open(netlist).read()
    counts = Counter(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M))
    if not counts:
        sys.exit(f"{netlist}: no cell instance found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = banned_cells(args.list)
    failed = False
    for netlist in args.netlists:
        counts = instances(netlist)
        found = {cell: counts[cell] for cell in cells if counts[cell]}
        total = sum(counts.values())
        if found:
            failed = True
            listed = ", ".join(f"{cell} {count}" for cell, count in sorted(found.items()))
            print(f"{netlist}: {sum(found.values())} banned instances of {total} ({listed})")
        else:
            print(f"{netlist}: no banned instance among {total}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
