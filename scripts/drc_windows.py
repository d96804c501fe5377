#!/usr/bin/env python3
# DRC windows judged by several draws
import argparse
import collections
import glob
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--die", type=float, nargs=2, default=[499.608, 114.75], help="die width and height in um")
    parser.add_argument("--grid", type=int, nargs=2, default=[50, 12], help="windows across and up the die")
    arguments = parser.parse_args()

    judged = set()
    failures = 0
    for run in arguments.runs:
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not windows:
            print(f"FAIL {run}: no window layouts")
            failures += 1
            continue

        # Name each window by its column and row in the die's grid
        cells = set()
        for path in windows:
            place = window_place(path, arguments.die[0] / arguments.grid[0], arguments.die[1] / arguments.grid[1])
            if place is None:
                print(f"FAIL {path}: no shapes to place the window")
                failures += 1
                continue
            cells.add(place)
        if len(cells) != len(windows):
            print(f"FAIL {run}: {len(windows)} windows fall on {len(cells)} grid places")
            failures += 1
        new = len(cells - judged)
        judged |= cells
        print(f"{run}: {len(windows)} windows, {new} not judged by the draws before, {len(judged)} in all")

    print(f"distinct windows judged: {len(judged)} of {arguments.grid[0] * arguments.grid[1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
