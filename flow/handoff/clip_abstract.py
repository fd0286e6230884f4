#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clip_abstract.py
# Abstract's blockages held to the die outline
# ------------------------------------------------------------------------------
"""Clip the blockages of a block abstract to its die outline, or check them.

The abstract writer blocks the outline's bounding box, which for the top's L
closes the notch that the chip keeps for the key manager and the TRNG, and
the key and seed pins that face it. Each blockage is cut to the rectangles
of the DEF's die area, and for an outline that is no rectangle these
rectangles are also given on the OVERLAP layer, so that the chip's tools see
the block's true shape. With --check, the abstract is only checked: every
blockage and pin shape must lie within the outline.
"""

import argparse
import pathlib
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def microns(value, units):
    return round(float(value) * units)


def text(value, units):
    return f"{value / units:.6f}".rstrip("0").rstrip(".")


def outline(def_file):
    """Return (database units, [rectangles]) that make up the DEF's die area."""
    head = pathlib.Path(def_file).open().read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    area = re.search(r"^DIEAREA (.*?);", head, re.M)
    if not units or not area:
        raise ValueError(f"{def_file}: no units or die area")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return int(units.group(1)), [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]

    # Bands between the corners' heights, each cut where vertical edges cross it
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    if any(a[1] != b[1] for a, b in zip(points, points[1:] + points[:1]) if a[0] != b[0]):
        raise ValueError(f"{def_file}: the die area is not rectilinear")
    heights = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            above = [r for r in rectangles if r[0] == left and r[2] == right and r[3] == low]
            if above:
                rectangles.remove(above[0])
                rectangles.append((left, above[0][1], right, high))
            else:
                rectangles.append((left, low, right, high))
    return int(units.group(1)), rectangles


def inside(shape, rectangles):
    """Whether the rectangle is covered by the outline's rectangles."""
    area = (shape[2] - shape[0]) * (shape[3] - shape[1])
    covered = sum(max(0, min(shape[2], r[2]) - max(shape[0], r[0])) * max(0, min(shape[3], r[3]) - max(shape[1], r[1]))
                  for r in rectangles)
    return covered == area


def faults(lines, units, rectangles):
    """Blockage and pin shapes outside the outline."""
    found = []
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin " + words[1]
        elif words[:1] == ["OBS"]:
            section = "blockage"
        elif words[:1] == ["END"] and section == "blockage":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if section and match and layer != "OVERLAP":
            shape = tuple(microns(value, units) for value in match.groups()[1:])
            if not inside(shape, rectangles):
                found.append(f"line {number}: {section} on {layer} leaves the outline: {line.strip()}")
        elif section and re.match(r"^\s*(POLYGON|RECT)\b", line) and not match:
            found.append(f"line {number}: unparsed shape: {line.strip()}")
    return found


def clip(lines, units, rectangles):
    out = []
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "blockage"
        elif words[:1] == ["END"] and section == "blockage":
            if len(rectangles) > 1:
                out.append("    LAYER OVERLAP ;")
                out += [f"     RECT  {' '.join(text(value, units) for value in r)} ;" for r in rectangles]
            section = None
        match = RECT.match(line)
        if section == "blockage" and match:
            shape = [microns(value, units) for value in match.groups()[1:]]
            for r in rectangles:
                piece = (max(shape[0], r[0]), max(shape[1], r[1]), min(shape[2], r[2]), min(shape[3], r[3]))
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    out.append(f"{match.group(1)}RECT  {' '.join(text(value, units) for value in piece)} ;")
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die area is the outline")
    parser.add_argument("--out", help="clipped abstract")
    parser.add_argument("--check", action="store_true", help="only check that every shape lies within the outline")
    parser.add_argument("--self-test", action="store_true", help="also see the check miss on a closed notch")
    args = parser.parse_args()

    try:
        units, rectangles = outline(args.def_file)
        lines = pathlib.Path(args.lef).read_text().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"clip_abstract.py: {error}")
    if not any(line.split()[:1] == ["OBS"] for line in lines):
        sys.exit(f"clip_abstract.py: {args.lef} has no blockages")

    if args.self_test:
        box = [min(r[0] for r in rectangles), min(r[1] for r in rectangles),
               max(r[2] for r in rectangles), max(r[3] for r in rectangles)]
        closed = ["  OBS", "    LAYER Metal2 ;", f"     RECT  {' '.join(text(value, units) for value in box)} ;", "  END"]
        if len(rectangles) > 1 and not faults(closed, units, rectangles):
            sys.exit("clip_abstract.py self-test: a blockage over the whole box was taken")
        if faults(clip(closed, units, rectangles), units, rectangles):
            sys.exit("clip_abstract.py self-test: a clipped blockage was refused")
        print("clip_abstract.py self-test: the box blockage missed and its clipped form passed")

    if not args.check:
        if not args.out:
            sys.exit("clip_abstract.py: --out or --check is needed")
        lines = clip(lines, units, rectangles)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    found = faults(lines, units, rectangles)
    for line in found[:10]:
        print(f"miss: {line}")
    name = args.out if args.out and not args.check else args.lef
    print(f"abstract {name}: {len(rectangles)} outline rectangles, {len(found)} shapes outside: "
          f"{'FAIL' if found else 'pass'}")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
