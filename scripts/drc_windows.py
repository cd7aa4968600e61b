#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0
BOUNDARY = (235, 0)

# Wires and vias from V1 up reach about 0.6 um past the window that they were clipped to, while cells crossing its
# edge are kept whole and reach further. The tightest box over these layers therefore lies on the window.
WIRING_LAYERS = {21} | set(range(25, 100, 5))


class WindowError(Exception):
    pass


def window_of(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"{path}: unreadable: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise WindowError(f"{path}: {len(tops)} top cells")
    top = tops[0]

    # Read the die from the boundary layer
    die = None
    left, bottom, right, top_edge = -math.inf, -math.inf, math.inf, math.inf
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        elif info.layer in WIRING_LAYERS:
            left, bottom = max(left, box.left), max(bottom, box.bottom)
            right, top_edge = min(right, box.right), min(top_edge, box.top)
    if die is None:
        raise WindowError(f"{path}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if math.isinf(left) or not (left < right and bottom < top_edge):
        raise WindowError(f"{path}: no wiring that places the window")

    # Map the window's centre onto the grid of windows over the die
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    column = int(((left + right) / 2 - die.left) / (die.width() / columns))
    row = int(((bottom + top_edge) / 2 - die.bottom) / (die.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise WindowError(f"{path}: centre outside the die")
    return (column, row), (columns, rows)


def drc_verdict(run):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        raise WindowError(f"{run}: no report.json")
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("drc")
    if isinstance(check, dict) and check.get("status"):
        return check["status"].upper()
    raise WindowError(f"{run}: report.json has no drc check")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that drew DRC windows")
    parser.add_argument("--missing", action="store_true", help="list the windows that no run drew")
    arguments = parser.parse_args()

    drawn = {}
    grid = None
    try:
        for run in arguments.runs:
            paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                           key=lambda path: int(re.sub(r"\D", "", os.path.basename(path))))
            if not paths:
                raise WindowError(f"{run}: no drc/window*.gds")
            verdict = drc_verdict(run)
            windows = set()
            for path in paths:
                window, size = window_of(path)
                if grid is not None and size != grid:
                    raise WindowError(f"{path}: grid {size} differs from {grid}")
                grid = size
                windows.add(window)
            new = windows - set(drawn)
            for window in windows:
                drawn.setdefault(window, run)
            print(f"drc windows: {run}: {len(windows)} drawn, {len(new)} new, drc {verdict}, "
                  f"{len(drawn)} of {grid[0] * grid[1]} so far")
    except WindowError as error:
        print(f"drc windows: {error}")
        return 1

    total = grid[0] * grid[1]
    print(f"drc windows: {len(drawn)} of {total} windows of {WINDOW_UM:g} um drawn "
          f"({grid[0]} columns, {grid[1]} rows)")
    if arguments.missing:
        for row in range(grid[1]):
            columns = [str(column) for column in range(grid[0]) if (column, row) not in drawn]
            if columns:
                print(f"drc windows: row {row} not drawn in columns {' '.join(columns)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
