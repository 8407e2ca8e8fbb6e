#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : stream a routed DEF with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The kit's technology names its LEF relative to the DEF's folder, which
    # loses every via when the DEF lies elsewhere, so the LEF files are given
    # by their full paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: FAIL, the DEF has no cell {arguments.top}")
        return 1

    # Cells other than the top and the vias are cleared, to be filled from
    # the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.name == arguments.top or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                empty.append(cell.name)
    if empty:
        print(f"merge_gds: FAIL, {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    merged.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
