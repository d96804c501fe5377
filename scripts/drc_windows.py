#!/usr/bin/env python3
# DRC windows judged by several draws
import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db


def window_place(path, width, height):
    # Score each grid place by how much of it every layer's extent covers, and take the best, since long
    # shapes that cross the window's edge are kept whole and a window over an SRAM holds few shapes
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    scores = collections.Counter()
    for index in layout.layer_indexes():
        extent = top.dbbox_per_layer(index)
        if extent.empty() or extent == die:
            continue
        for column in range(int(extent.left // width), int(extent.right // width) + 1):
            for row in range(int(extent.bottom // height), int(extent.top // height) + 1):
                place = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                scores[(column, row)] += (place & extent).area() / place.area()
    if not scores:
        return None
    return scores.most_common(1)[0][0]


def macro_boxes(def_path, lef_paths):
    # Footprints of the placed macros whose masters the LEF files size, in um
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:1] == ["SIZE"] and master and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        raise ValueError(f"{def_path}: no units or no components")
    scale = float(units.group(1))
    boxes = []
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match or match.group(1) not in sizes:
            continue
        width, height = sizes[match.group(1)]
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        boxes.append(db.DBox(x, y, x + width, y + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs, each as FOLDER or LABEL=FOLDER")
    parser.add_argument("--list", help="write the judged windows to this CSV file")
    parser.add_argument("--known", help="a list that --list wrote before, whose windows count as judged")
    parser.add_argument("--die", type=float, nargs=2, default=[499.608, 114.75], help="die width and height in um")
    parser.add_argument("--grid", type=int, nargs=2, default=[50, 12], help="windows across and up the die")
    parser.add_argument("--def", dest="def_path", help="the block's DEF, to say which windows not judged lie over macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that size the macros (with --def)")
    arguments = parser.parse_args()

    width = arguments.die[0] / arguments.grid[0]
    height = arguments.die[1] / arguments.grid[1]
    judged = set()
    first = {}
    counted = []
    failures = 0
    if arguments.known:
        with open(arguments.known) as known:
            rows = [line for line in known if line.strip() and not line.startswith("#")]
        if not rows or rows[0].strip() != "column,row,x0_um,y0_um,x1_um,y1_um,first_draw":
            print(f"FAIL {arguments.known}: not a list of judged windows")
            return 1
        for line in rows[1:]:
            fields = line.strip().split(",")
            if len(fields) != 7:
                print(f"FAIL {arguments.known}: unparsed line {line.strip()!r}")
                return 1
            place = (int(fields[0]), int(fields[1]))
            judged.add(place)
            first[place] = fields[6]
            if fields[6] not in counted:
                counted.append(fields[6])
        print(f"{arguments.known}: {len(judged)} windows judged before")
    for argument in arguments.runs:
        label, _, run = argument.rpartition("=")
        label = label or os.path.basename(os.path.normpath(run))

        # Count a draw only where its drc check passed
        try:
            with open(os.path.join(run, "report.json")) as report:
                status = json.load(report)["checks"]["drc"]["status"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {run}: no drc status in its report.json ({error})")
            failures += 1
            continue
        if status != "pass":
            print(f"FAIL {run}: its drc check is {status}, not pass")
            failures += 1
            continue

        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not windows:
            print(f"FAIL {run}: no window layouts")
            failures += 1
            continue

        # Name each window by its column and row in the die's grid
        cells = set()
        for path in windows:
            place = window_place(path, width, height)
            if place is None:
                print(f"FAIL {path}: no shapes to place the window")
                failures += 1
                continue
            cells.add(place)
        if len(cells) != len(windows):
            print(f"FAIL {run}: {len(windows)} windows fall on {len(cells)} grid places")
            failures += 1
        if label not in counted:
            counted.append(label)
        new = cells - judged
        for place in new:
            first[place] = label
        judged |= cells
        print(f"{label}: {len(windows)} windows, {len(new)} not judged by the draws before, {len(judged)} in all")

    print(f"distinct windows judged: {len(judged)} of {arguments.grid[0] * arguments.grid[1]}")
    if arguments.def_path:
        boxes = macro_boxes(arguments.def_path, arguments.lef)
        if not boxes:
            print(f"FAIL {arguments.def_path}: no placed macro that the LEF files size")
            return 1
        wholly = partly = clear = 0
        for column in range(arguments.grid[0]):
            for row in range(arguments.grid[1]):
                if (column, row) in judged:
                    continue
                place = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                covered = max((place & box).area() / place.area() for box in boxes)
                if covered > 0.999:
                    wholly += 1
                elif covered > 0:
                    partly += 1
                else:
                    clear += 1
        print(f"windows not judged: {wholly} wholly over one of {len(boxes)} macros, {partly} partly over one, "
              f"{clear} clear of them")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            listing.write("# Generated by scripts/drc_windows.py: DRC windows that sign-off draws judged with their\n")
            listing.write(f"# drc check passing, on the die's grid of {arguments.grid[0]} by {arguments.grid[1]}, "
                          f"and the first draw of {', '.join(counted)} that judged each\n")
            listing.write("column,row,x0_um,y0_um,x1_um,y1_um,first_draw\n")
            for column, row in sorted(judged):
                listing.write(f"{column},{row},{column * width:.3f},{row * height:.3f},"
                              f"{(column + 1) * width:.3f},{(row + 1) * height:.3f},{first[(column, row)]}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
