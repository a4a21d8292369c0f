#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells into one GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def load_options(lyt, lefs, def_dir):
    """Reader options of the platform's technology, with the LEFs given as paths from the DEF's folder,
    since KLayout resolves them from there."""
    tech = db.Technology()
    tech.load(lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.relpath(os.path.realpath(lef), os.path.realpath(def_dir))
                                       for lef in lefs]
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file with cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("-o", dest="out", required=True, help="GDS to write")
    args = parser.parse_args()

    # read the DEF with its LEFs
    def_dir = os.path.dirname(os.path.abspath(args.def_file))
    options = load_options(args.lyt, args.lef, def_dir)
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # empty the cells that the LEFs drew, keeping the vias, then read the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"gds: reading {gds}")
        layout.read(gds)

    # Drop shapes that a cell got twice. A partition's GDS carries the kit's cells again, and reading adds
    # their shapes to the cells already read, which leaves every standard cell drawn once per file.
    duplicates = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        for layer in layout.layer_indexes():
            seen = set()
            repeated = []
            for shape in cell.shapes(layer).each():
                key = str(shape)
                if key in seen:
                    repeated.append(shape)
                else:
                    seen.add(key)
            for shape in repeated:
                cell.shapes(layer).erase(shape)
            duplicates += len(repeated)
    print(f"gds: {duplicates} repeated shapes dropped from cells read more than once")

    # copy the design's tree alone into the output
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # every cell must have a layout, unless it is allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is placed nowhere")
            errors += 1

    merged.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
