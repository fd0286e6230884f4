#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_sources.py
# Feed points of the top's supply straps for sign-off
# ------------------------------------------------------------------------------

"""The chip cannot strap over the block, because TopMetal2 is the kit's top
layer. It joins each of the block's TopMetal2 straps at the two ends, where
the strap meets the block's edge, so those ends are the feed points of the
static drop analysis. This script reads them from the routed DEF and writes
the [power] table of the sign-off configuration between two marker lines,
or with --check fails when the committed table differs."""

import argparse
import re
import sys

BEGIN = "# begin power sources (written by flow/ce/power_sources.py)"
END = "# end power sources"


def read_straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no SPECIALNETS section")
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"^\s*- " + net + r"\b.*?;\s*$", section.group(0), re.S | re.M)
        if not block:
            sys.exit(f"{def_path}: no special net {net}")
        pattern = layer + r" (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)"
        found = []
        for width, x0, y0, x1, y1 in re.findall(pattern, block.group(0)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                sys.exit(f"{def_path}: {net} has a {layer} stripe that is not horizontal")
            found.append((int(x0) / units, int(x1) / units, int(y0) / units))
        if not found:
            sys.exit(f"{def_path}: {net} has no {layer} stripe")
        straps[net] = sorted(found, key=lambda strap: (strap[2], strap[0]))
    return straps


# Each point lies 1 um inside the strap's end, on the strap's centre line.
def table(straps, layer):
    lines = [BEGIN, "[power]"]
    for net, found in straps.items():
        points = []
        for x0, x1, y in found:
            left, right = sorted((x0, x1))
            points.append(f'["{layer}", {left + 1.0:.2f}, {y:.2f}]')
            points.append(f'["{layer}", {right - 1.0:.2f}, {y:.2f}]')
        lines.append(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            tail = "," if index + 3 < len(points) else ""
            lines.append("    " + ", ".join(points[index:index + 3]) + tail)
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer)
    new_table = table(straps, args.layer)
    text = open(args.toml).read()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", text, re.S)
    if not match:
        sys.exit(f"{args.toml}: no power sources table between the marker lines")
    if args.check:
        if match.group(0) != new_table:
            sys.exit(f"{args.toml}: power sources differ from the straps of {args.def_path}")
        print(f"power sources: {sum(2 * len(v) for v in straps.values())} feed points agree with the layout")
        return
    open(args.toml, "w").write(text[:match.start()] + new_table + text[match.end():])
    print(f"power sources: {sum(2 * len(v) for v in straps.values())} feed points written")


if __name__ == "__main__":
    main()
