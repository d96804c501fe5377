#!/usr/bin/env python3
# Spoiled copies of a layout, for the self-test of the metal-only comparison
import argparse
import re
import shutil
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spoil", required=True, choices=["moved_cell", "m1_shape"])
    parser.add_argument("--out-gds", required=True)
    parser.add_argument("--out-def", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL: {arguments.gds} has no cell {arguments.top}")
        return 1

    if arguments.spoil == "m1_shape":
        # Draw one small box on M1 in the top cell, in the GDS alone
        m1 = layout.find_layer(19, 0)
        if m1 is None:
            print("FAIL: no M1 layer (19/0) in the GDS")
            return 1
        top.shapes(m1).insert(db.DBox(100.0, 50.0, 100.1, 50.018))
        shutil.copyfile(arguments.def_path, arguments.out_def)
        print("Drew a 0.1 x 0.018 um box on M1 at (100, 50)")
    else:
        # Move one standard cell east by one site, in the GDS and the DEF alike
        # The cell's boundary layer gives its place as the DEF counts it.
        text = open(arguments.def_path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        step = 0.054
        placed = {}
        for match in re.finditer(r"^\s*- \S+ (\S+) (?:\+ SOURCE \S+ )?\+ PLACED \( (-?\d+) (-?\d+) \) \S+ ;", text, re.M):
            placed.setdefault((match.group(1), int(match.group(2)), int(match.group(3))), match)
        boundary = layout.find_layer(100, 0)
        if boundary is None:
            print("FAIL: no cell boundary layer (100/0) in the GDS")
            return 1
        moved = None
        for instance in top.each_inst():
            name = instance.cell.name
            box = instance.dbbox_per_layer(boundary)
            match = placed.get((name, round(box.left * units), round(box.bottom * units)))
            if name.startswith("VIA_") or name.startswith("FILLER") or match is None:
                continue
            start, end = match.start(2), match.end(3)
            text = text[:start] + "%d %d" % (round((box.left + step) * units), round(box.bottom * units)) + text[end:]
            instance.transform(db.DTrans(step, 0.0))
            moved = f"{name} at ({box.left:.3f}, {box.bottom:.3f})"
            break
        if moved is None:
            print("FAIL: found no standard cell to move")
            return 1
        open(arguments.out_def, "w").write(text)
        print(f"Moved {moved} east by {step} um")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out_gds, options)
    print(f"Wrote {arguments.out_gds} and {arguments.out_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
