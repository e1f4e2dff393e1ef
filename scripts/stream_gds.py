#!/usr/bin/env python3
# GDS stream of a routed block

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and block layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    # Cells named FOREIGN in their LEF come out empty, and the layouts read next fill them.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.paths_relative_to_cwd = True
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: top cell {top.name}")

    # Fill the cells from their layouts
    # A cell that a later file holds again replaces the earlier copy, so a block's own copies of the
    # kit cells are taken once.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        print(f"stream: merging {gds}")
        layout.read(gds, merge)

    # Check that every used cell has a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(empty):
        print(f"stream: {name} has no layout and stays a black box")
    if missing:
        for name in sorted(missing):
            print(f"stream: ERROR no layout for {name}")
        sys.exit(1)

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream: wrote {args.out} ({len(top.called_cells())} cells under {top.name})")


if __name__ == "__main__":
    main()
