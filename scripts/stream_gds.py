#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as kdb


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", required=True, help="layer map of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the DEF with every LEF named, since a technology file's own LEF
    # list is taken relative to the DEF's folder and loses vias elsewhere
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    print(f"stream: reading {args.def_file} with {len(args.lef)} LEF files", flush=True)
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Empty the cells that LEF drew, keeping the vias, so that the GDS
    # layouts fill them
    abstract = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstract.add(cell.name)
            cell.clear()
    print(f"stream: {len(abstract)} cells to fill from the kit's layouts", flush=True)

    # Merge the kit's layouts
    for path in args.gds:
        print(f"stream: merging {path}", flush=True)
        layout.read(path)

    # Keep only the design's own tree
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Check that every cell from LEF has a layout and hangs under the top
    # Some SRAM leaf cells are empty in the kit's own layouts, so only the
    # cells that LEF drew are held to it.
    errors = 0
    for cell in result.each_cell():
        if cell.name in abstract and cell.is_empty():
            print(f"stream: error: cell {cell.name} has no layout", flush=True)
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: error: cell {cell.name} is not under {args.top}", flush=True)
            errors += 1
    tops = [cell.name for cell in result.top_cells()]
    if tops != [args.top]:
        print(f"stream: error: top cells {tops}", flush=True)
        errors += 1

    result.write(args.out)
    print(f"stream: wrote {args.out}, {result.cells()} cells, {errors} errors", flush=True)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
