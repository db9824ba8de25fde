#!/usr/bin/env python3
# Layout stream of the routed block

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    # LEF paths are given whole, because the technology file counts them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge-gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge-gds: top cell {top.name}, {layout.cells()} cells")

    # Empty the cells that the DEF reader drew from LEF, vias and the top aside
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the cell libraries
    for gds in args.gds:
        print(f"merge-gds: reading {gds}")
        layout.read(gds)

    # Keep the top and what it uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    # Report cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in result.each_cell():
        if cell.is_empty() and cell.name != top.name:
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge-gds: {cell.name} has no layout and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        print(f"merge-gds FAIL: no layout for {', '.join(sorted(missing))}")
        return 1

    result.write(args.out)
    print(f"merge-gds: wrote {args.out} with {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
