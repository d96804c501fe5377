#!/usr/bin/env python3
"""GDS merge of the routed DEF with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--black-box", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the kit's layer map and absolute LEF paths
    # The LEF paths of the technology file count from the DEF's folder, so they are replaced.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"Reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL: {arguments.def_file} has no cell {arguments.top}")

    # Empty the cells made from LEF views, keeping the vias that the DEF placed
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill them from the kit's layouts
    for path in arguments.gds:
        print(f"Reading {path}")
        layout.read(path)

    # Keep the top cell and what it places, with every cell as an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # Refuse an empty cell unless it is a black box
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    missing = []
    boxes = set()
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if black_box is not None and black_box.fullmatch(cell.name):
            boxes.add(cell.name)
        else:
            missing.append(cell.name)
    for name in sorted(boxes):
        print(f"Black box without layout: {name}")
    if missing:
        for name in sorted(missing):
            print(f"FAIL: no layout for cell {name}")
        sys.exit(1)

    # Write without a date, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"Wrote {arguments.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
