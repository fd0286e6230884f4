#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# added_cells.py
# Cells that an ECO added to a DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)

# Fill is removed and placed again by every ECO, so it is not counted
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < start:
        sys.exit(f"added_cells: no COMPONENTS section in {path}")
    return dict(COMPONENT.findall(text[start:end]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = components(args.start)
    after = components(args.eco)
    added = [name for name, master in after.items() if name not in before and not FILL.match(master)]
    if not added:
        sys.exit("added_cells: the ECO added no cell")
    with open(args.out, "w") as handle:
        handle.write("\n".join(added) + "\n")
    print(f"added_cells: {len(added)} cells")


if __name__ == "__main__":
    main()
