#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_fold.py
# Copies of library cells folded into one
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

COPY = re.compile(r"^(.*)\$\d+$")


def texts(cell, layer):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(layer).each() if shape.is_text())


def instances(cell):
    return sorted((instance.cell_index, str(instance.cplx_trans), str(instance.a), str(instance.b),
                   instance.na, instance.nb) for instance in cell.each_inst())


def equal(layout, first, second):
    """Whether two cells hold the same shapes and texts, and the same instances of the same cells."""
    for layer in layout.layer_indexes():
        if not (db.Region(first.shapes(layer)) ^ db.Region(second.shapes(layer))).is_empty():
            return False
        if texts(first, layer) != texts(second, layer):
            return False
    return instances(first) == instances(second)


def main():
    parser = argparse.ArgumentParser(
        description="A block's GDS brings its own copies of the kit's cells, which the merge renames "
                    "NAME$N. Each copy that is equal to NAME is replaced by NAME, so that the top "
                    "refers to the kit's cells by their own names.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if layout.cell(args.top) is None:
        sys.exit(f"gds_fold.py: no top cell {args.top} in {args.gds}")

    # Bottom up, so that a cell's children are folded before the cell is compared
    folded = []
    kept = []
    family = {}
    for index in list(layout.each_cell_bottom_up()):
        cell = layout.cell(index)
        match = COPY.match(cell.name)
        if not match or layout.cell(match.group(1)) is None:
            continue
        base = match.group(1)
        candidates = [layout.cell(base)] + family.get(base, [])
        original = next((candidate for candidate in candidates if equal(layout, candidate, cell)), None)
        if original is None:
            family.setdefault(base, []).append(cell)
            kept.append(cell.name)
            continue
        for parent in [layout.cell(parent) for parent in cell.each_parent_cell()]:
            for instance in [instance for instance in parent.each_inst() if instance.cell_index == index]:
                instance.cell_index = original.cell_index()
        folded.append(index)

    for index in folded:
        layout.delete_cell(index)

    # Every master that the top places must be left with one layout of its name
    top = layout.cell(args.top)
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    left = sorted(cell.name for cell in layout.each_cell()
                  if COPY.match(cell.name) and COPY.match(cell.name).group(1) in masters)
    if left:
        sys.exit(f"gds_fold.py: copies differ from the masters of the top: {', '.join(left[:10])}")
    # Without timestamps the same layout always gives the same file, which
    # sign-off's levels check compares with the lane's own run.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(folded)} copies folded, {len(kept)} unequal copies kept apart "
          f"({', '.join(kept[:5])}{' and more' if len(kept) > 5 else ''})")


if __name__ == "__main__":
    main()
