#!/usr/bin/env python3
"""Instances of a layout by kind"""

import argparse
import os
import re
import sys

# Name prefixes that the flow gives the cells it adds, and masters that set a kind whatever the name
KINDS = (
    ("fill", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("macros", lambda name, master: master.startswith("fakeram") or master == "l1d_bank"),
    ("SRAM clock buffers", lambda name, master: name.startswith("clkbuf_sram_")),
    ("clock buffers", lambda name, master: name.startswith(("clkbuf", "clkload", "cts_"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("repeaters", lambda name, master: name.startswith(("rebuffer", "split", "wire", "max_length", "place",
                                                        "load_slew", "fanout", "buffer", "eco_"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("scan and lockup", lambda name, master: name.startswith(("scan", "lockup")) or name.endswith("_lockup")),
    ("registers", lambda name, master: master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))),
    ("logic", lambda name, master: True),
)


class Unreadable(Exception):
    pass


def read_components(path):
    """{name: (master, area key)} of a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    components = {}
    inside = False
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise Unreadable(f"{path}: unparsed component line: {' '.join(statement)[:80]}")
                components[statement[1].replace("\\", "")] = statement[2]
                statement = []
    if not components:
        raise Unreadable(f"{path} has no components")
    return components


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def classify(components, areas):
    counts, sums = {}, {}
    for name, master in components.items():
        kind = next(kind for kind, test in KINDS if test(name, master))
        counts[kind] = counts.get(kind, 0) + 1
        if master not in areas:
            raise Unreadable(f"no LEF size for {master}")
        sums[kind] = sums.get(kind, 0.0) + areas[master]
    return counts, sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="DEF files, each given a column; with two, the growth between them")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with the masters' sizes (repeat)")
    parser.add_argument("--lef-dir", action="append", default=[], help="folder of LEF files (repeat)")
    args = parser.parse_args()

    lefs = list(args.lef)
    for folder in args.lef_dir:
        lefs += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".lef"))
    try:
        areas = read_lef_areas(lefs)
        columns = [classify(read_components(path), areas) for path in args.defs]
    except (Unreadable, OSError) as error:
        print(f"instance kinds: {error}", file=sys.stderr)
        return 1

    for index, path in enumerate(args.defs):
        print(f"column {index + 1}: {path}")
    header = f"{'kind':<20}" + "".join(f"{'cells':>9}{'um2':>11}" for _ in columns)
    if len(columns) == 2:
        header += f"{'added':>9}{'um2':>11}"
    print(header)
    totals = [[0, 0.0] for _ in columns]
    for kind, _ in KINDS:
        row = f"{kind:<20}"
        for index, (counts, sums) in enumerate(columns):
            row += f"{counts.get(kind, 0):>9}{sums.get(kind, 0.0):>11.1f}"
            if kind != "fill":
                totals[index][0] += counts.get(kind, 0)
                totals[index][1] += sums.get(kind, 0.0)
        if len(columns) == 2:
            (first, first_area), (second, second_area) = columns
            row += f"{second.get(kind, 0) - first.get(kind, 0):>+9}{second_area.get(kind, 0.0) - first_area.get(kind, 0.0):>+11.1f}"
        print(row)
    row = f"{'all but fill':<20}" + "".join(f"{count:>9}{area:>11.1f}" for count, area in totals)
    if len(columns) == 2:
        row += f"{totals[1][0] - totals[0][0]:>+9}{totals[1][1] - totals[0][1]:>+11.1f}"
    print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
