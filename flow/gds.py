#!/usr/bin/env python3
# Stream the final GDS

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Give the reader the LEFs by absolute path. The technology names them relative to the DEF's folder, and a
    # DEF read from elsewhere would lose its vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config = config

    print(f"reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Empty every cell that the LEFs gave, keeping the DEF's vias, and read the cells' layout in their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"merging {path}")
        layout.read(path)

    # copy the top cell and what it instantiates
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in final.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"cell {cell.name} has no layout, as allowed")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
    for cell in final.each_cell():
        if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1

    # The kit's DRC deck reads metal on datatype 0 only, so the top's pin shapes are copied there.
    copied = 0
    for index in final.layer_indexes():
        info = final.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = final.layer(info.layer, DRAWN_DATATYPE)
        region = db.Region(final_top.shapes(index))
        final_top.shapes(drawn).insert(region)
        copied += region.count()
    print(f"{copied} pin shapes copied to datatype {DRAWN_DATATYPE}")

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    final.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
