#!/usr/bin/env python3
"""DRC windows that an ECO's new cells and rerouted wires lie in"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
POINT = re.compile(r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)')


class ChangeError(Exception):
    pass


def read_changes(path):
    cells, nets = [], set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'cell' and len(words) == 6:
                cells.append((words[1], tuple(float(value) for value in words[2:])))
            elif words[0] == 'net' and len(words) == 6:
                nets.add(words[1])
            else:
                raise ChangeError(f'{path}:{number}: unread line: {line.strip()}')
    if not cells:
        raise ChangeError(f'{path}: no new cells listed')
    return cells, nets


def def_name(name):
    return name.replace('\\', '')


def read_wires(path, nets):
    """Boxes in um of the routed segments of the named nets, and the die"""
    wanted = {def_name(name) for name in nets}
    found = {}
    units = die = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS' and len(words) >= 4:
                units = float(words[3])
            elif words[0] == 'DIEAREA':
                values = [float(value) for value in re.findall(r'-?\d+', line)]
                die = (values[0], values[1], values[2], values[3])
            elif words[0] == 'NETS':
                section = 'nets'
            elif words[0] == 'END' and len(words) > 1 and words[1] == 'NETS':
                section = None
            elif section == 'nets':
                if words[0] == '-':
                    name = def_name(words[1])
                    current = name if name in wanted else None
                    if current:
                        found.setdefault(current, [])
                elif current and ('ROUTED' in words or 'NEW' in words):
                    points = []
                    last = None
                    for x, y in POINT.findall(line):
                        x = last[0] if x == '*' else float(x)
                        y = last[1] if y == '*' else float(y)
                        points.append((x, y))
                        last = (x, y)
                    if len(points) == 1:
                        points.append(points[0])
                    for start, end in zip(points, points[1:]):
                        found[current].append((min(start[0], end[0]), min(start[1], end[1]),
                                               max(start[0], end[0]), max(start[1], end[1])))
                if line.rstrip().endswith(';'):
                    current = None
    if units is None or die is None:
        raise ChangeError(f'{path}: no UNITS or DIEAREA')
    missing = wanted - set(found)
    if missing:
        raise ChangeError(f'{path}: {len(missing)} rerouted nets not found, such as {sorted(missing)[0]}')
    unrouted = [name for name, boxes in found.items() if not boxes]
    if unrouted:
        raise ChangeError(f'{path}: {len(unrouted)} rerouted nets have no wires, such as {unrouted[0]}')
    scale = 1.0 / units
    boxes = {name: [tuple(value * scale for value in box) for box in segments] for name, segments in found.items()}
    return boxes, tuple(value * scale for value in die)


def windows_of(box, die, grid):
    columns, rows = grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    first_column = max(0, int((box[0] - die[0]) / width))
    last_column = min(columns - 1, int((box[2] - die[0]) / width))
    first_row = max(0, int((box[1] - die[1]) / height))
    last_row = min(rows - 1, int((box[3] - die[1]) / height))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('changes', help='the ECO stage\'s list of new cells and rerouted nets')
    parser.add_argument('def_file', help='the routed DEF after the ECO')
    parser.add_argument('--out', required=True, help='the windows, one "column,row" a line')
    arguments = parser.parse_args()

    try:
        cells, nets = read_changes(arguments.changes)
        wires, die = read_wires(arguments.def_file, nets)
    except (ChangeError, OSError, ValueError) as error:
        print(f'eco windows: {error}')
        return 1

    grid = (math.ceil((die[2] - die[0]) / WINDOW_UM - 1e-6), math.ceil((die[3] - die[1]) / WINDOW_UM - 1e-6))
    cell_windows, wire_windows = set(), set()
    for _, box in cells:
        cell_windows |= windows_of(box, die, grid)
    for boxes in wires.values():
        for box in boxes:
            wire_windows |= windows_of(box, die, grid)
    every = cell_windows | wire_windows
    with open(arguments.out, 'w') as out:
        out.write(f'# Written by scripts/eco_windows.py from {arguments.changes} and {arguments.def_file}\n')
        out.write(f'# grid {grid[0]} columns, {grid[1]} rows of {WINDOW_UM:g} um\n')
        for column, row in sorted(every):
            kinds = ('cells ' if (column, row) in cell_windows else '') + ('wires' if (column, row) in wire_windows else '')
            out.write(f'{column},{row} {kinds.strip()}\n')
    print(f'eco windows: {len(cells)} new cells in {len(cell_windows)} windows, {len(wires)} rerouted nets in '
          f'{len(wire_windows)} windows, {len(every)} of {grid[0] * grid[1]} windows in all')
    return 0


if __name__ == '__main__':
    sys.exit(main())
