#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_merge.py
# GDS of a routed DEF with the cells' layouts
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != args.top:
        sys.exit(f"gds_merge.py: top cells {[cell.name for cell in top]}, expected {args.top}")

    # Every placed master must come with a layout of its own
    empty = sorted({layout.cell(index).name for index in top[0].each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"gds_merge.py: no layout for {', '.join(empty)}")

    # Without timestamps the same layout always gives the same file, which
    # sign-off's levels check compares with the lane's own run.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {len(list(top[0].each_child_cell()))} masters, top cell {args.top}")


if __name__ == "__main__":
    main()
