#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
ASPECT_RANGE = (1.8, 2.2)
BANK_COUNT = 8
CORE_BAND_UM = 60.0
L2_BAND_UM = 90.0
REGIONS = ("west_hub", "east_hub", "south_strip")
SOUTH_PINS = ("ahb_", "scan_in", "scan_out", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            regions[match.group(1)] = tuple(int(v) / units for v in match.groups()[1:])
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.replace("\\", "").split()
        if len(words) > 1 and "REGION" in words:
            groups[words[1]] = (words[words.index("REGION") + 1], [w for w in words[2:words.index("+")]])
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return die, components, pins, regions, groups


def read_lef_size(path, macro):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    raise SystemExit(f"no SIZE for {macro} in {path}")


def side(x, y, die):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("bank_lef")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message, flush=True)
        if not ok:
            failures.append(message)

    print(f"reading {args.def_file}", flush=True)
    die, components, pins, regions, groups = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.2f}")

    # Banks
    banks = {name: value for name, value in components.items() if re.fullmatch(r"u_bank\d", name)}
    check(sorted(banks) == [f"u_bank{i}" for i in range(BANK_COUNT)], f"{len(banks)} bank instances u_bank0 to u_bank7")
    masters = {value[0] for value in banks.values()}
    check(len(masters) == 1, f"banks share one abstract ({', '.join(sorted(masters))})")
    if len(banks) != BANK_COUNT or len(masters) != 1:
        return finish(failures)
    bank_width, bank_height = read_lef_size(args.bank_lef, masters.pop())

    rows = sorted({value[2] for value in banks.values()})
    check(len(rows) == 2, f"banks in two rows at y = {', '.join(f'{y:.3f}' for y in rows)}")
    if len(rows) != 2:
        return finish(failures)
    south_y, north_y = rows
    for name, (_, x, y, orient) in sorted(banks.items()):
        want = "N" if y == north_y else "FS"
        check(orient == want, f"{name} at ({x:.3f}, {y:.3f}) in {'north' if want == 'N' else 'south'} row, "
                              f"orientation {orient}")
    spine = north_y - south_y - bank_height
    check(0 < spine <= MAX_CHANNEL_UM, f"spine {spine:.3f} um wide")
    for y in rows:
        xs = sorted(x for _, x, row_y, _ in banks.values() if row_y == y)
        check(len(xs) == 4, f"four banks in the row at y = {y:.3f}")
        for left, right in zip(xs, xs[1:]):
            channel = right - left - bank_width
            check(0 < channel <= MAX_CHANNEL_UM, f"channel {channel:.3f} um between columns at x = {left:.3f}, "
                                                 f"{right:.3f}")

    # Pins
    spine_y = (south_y + bank_height + north_y) / 2
    wrong = []
    for name, (x, y) in sorted(pins.items()):
        where = side(x, y, die)
        if name.startswith("core_"):
            if where != "west" or abs(y - spine_y) > CORE_BAND_UM:
                wrong.append(f"{name} ({where}, {y:.1f})")
        elif name.startswith("l2_"):
            if where != "east" or abs(y - spine_y) > L2_BAND_UM:
                wrong.append(f"{name} ({where}, {y:.1f})")
        elif name.startswith(SOUTH_PINS) and where != "south":
            wrong.append(f"{name} ({where})")
    counted = sum(1 for name in pins if name.startswith(("core_", "l2_") + SOUTH_PINS))
    check(not wrong, f"{counted} core, L2, AHB-Lite, TAP and test pins on their edges"
                     + (": " + ", ".join(wrong[:10]) if wrong else ""))

    # Regions
    missing = sorted(set(REGIONS) - set(regions))
    check(not missing, f"regions {', '.join(sorted(regions))}" + (f", missing {', '.join(missing)}" if missing else ""))
    for group, (region, members) in sorted(groups.items()):
        x0, y0, x1, y1 = regions[region]
        outside = [name for name in members if name in components
                   and not (x0 <= components[name][1] <= x1 and y0 <= components[name][2] <= y1)]
        check(not outside, f"region {region} holds its {len(members)} cells"
                           + (f": {len(outside)} outside, such as {', '.join(outside[:3])}" if outside else ""))
    return finish(failures)


def finish(failures):
    if failures:
        print(f"top floorplan check failed: {len(failures)} of the checks above", flush=True)
        return 1
    print("top floorplan check passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
