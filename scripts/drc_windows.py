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

# The clipped window keeps every shape that touches it whole, so wires and cells reach far past it, but vias only by
# their own size. The box around the vias from V1 to V9 therefore lies on the window.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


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

    # Read the die from the boundary layer, and the window from the vias
    die = None
    vias = kdb.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
        elif info.datatype == 0 and info.layer in VIA_LAYERS:
            vias += box
    if die is None:
        raise WindowError(f"{path}: no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if vias.empty():
        raise WindowError(f"{path}: no wiring that places the window")
    left, right, bottom, top_edge = vias.left, vias.right, vias.bottom, vias.top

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


def read_changes(path):
    changes = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            match = re.fullmatch(r"(\d+),(\d+)", words[0])
            if not match:
                raise WindowError(f"{path}:{number}: unread line: {line.strip()}")
            changes.add((int(match.group(1)), int(match.group(2))))
    if not changes:
        raise WindowError(f"{path}: no windows listed")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that drew DRC windows")
    parser.add_argument("--missing", action="store_true", help="list the windows that no run drew")
    parser.add_argument("--list", action="store_true",
                        help="print each run's windows, without its verdict, for runs stopped after clipping")
    parser.add_argument("--changes", help="windows that an ECO changed, one 'column,row' a line (scripts/eco_windows.py)")
    arguments = parser.parse_args()

    drawn = {}
    grid = None
    try:
        changes = read_changes(arguments.changes) if arguments.changes else set()
        for run in arguments.runs:
            paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                           key=lambda path: int(re.sub(r"\D", "", os.path.basename(path))))
            if not paths:
                raise WindowError(f"{run}: no drc/window*.gds")
            verdict = "not judged" if arguments.list else drc_verdict(run)
            windows = set()
            for path in paths:
                window, size = window_of(path)
                if grid is not None and size != grid:
                    raise WindowError(f"{path}: grid {size} differs from {grid}")
                grid = size
                windows.add(window)
            if arguments.list:
                print(f"drc windows: {run}: " + " ".join(f"{column},{row}" for column, row in sorted(windows)))
            if changes:
                print(f"drc windows: {run}: {len(windows & changes)} of the {len(changes)} changed windows")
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
    if changes:
        outside = sorted(window for window in changes if not (0 <= window[0] < grid[0] and 0 <= window[1] < grid[1]))
        if outside:
            print(f"drc windows: changed window {outside[0][0]},{outside[0][1]} lies outside the grid")
            return 1
        missed = sorted(changes - set(drawn), key=lambda window: (window[1], window[0]))
        print(f"drc windows: {len(changes) - len(missed)} of the {len(changes)} changed windows drawn")
        for column, row in missed:
            print(f"drc windows: changed window {column},{row} not drawn")
    if arguments.missing:
        for row in range(grid[1]):
            columns = [str(column) for column in range(grid[0]) if (column, row) not in drawn]
            if columns:
                print(f"drc windows: row {row} not drawn in columns {' '.join(columns)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
