#!/usr/bin/env python3
"""GDS merge of the routed block."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every cell taken from its own layout
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    config.dbu = 0.001
    layout = db.Layout()
    print(f"merge gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Stop on a cell without layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge gds: no cell {args.top} in {args.def_file}")
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.is_proxy():
            empty.append(child.name)
    if empty:
        sys.exit(f"merge gds: {len(empty)} cells have no layout, such as {empty[0]}")

    # Keep the design's top cell alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    layout.write(args.out)
    print(f"merge gds: wrote {args.out} with {sum(1 for _ in top.each_child_cell())} cell masters")


if __name__ == "__main__":
    main()
