#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure"""

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
import tomllib

UTILIZATION = (53.5, 54.5)
ASPECT = (1.8, 2.2)
MAX_CHANNEL_UM = 12.0
NORTH_MARGIN_UM = 39.5
SOUTH_MARGIN_UM = 39.5 + 5.4
SLVT_SHARE_PCT = 25.0
BANK_INSTANCES = 19100
TOP_INSTANCES = 45600
PLANNED_INSTANCES = 208000
PLANNED_TOLERANCE = 0.10
BANK_COUNT = 8
IR_TOTAL_PCT = 3.0 / 1.25

BANK_SPINE_PORTS = ("ld0_", "ld1_", "wake_", "clk", "rst_n")
BANK_L2_PORTS = ("st_", "fill_", "wb_", "miss_", "prb_", "mbist_", "scan_in", "scan_out", "test_mode", "scan_en")
TOP_WEST_PORTS = ("core_", "clk")
TOP_EAST_PORTS = ("l2_",)
TOP_SOUTH_PORTS = ("ahb_", "hclk", "hresetn", "rst_n", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en",
                   "scan_in", "scan_out")
SUPPLY_PORTS = ("VDD", "VSS")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = re.compile(r"^(fakeram|l1d_bank$)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class Unreadable(Exception):
    pass


class Targets:
    def __init__(self, silent=False):
        self.failures = 0
        self.silent = silent

    def line(self, name, figure, bound, ok, note=""):
        verdict = "PASS" if ok else "FAIL"
        if not ok:
            self.failures += 1
        if self.silent:
            return
        print(f"{name:<30} {figure:<30} {bound:<22} {verdict}" + (f"  ({note})" if note else ""), flush=True)

    def unreadable(self, name, reason):
        self.line(name, "not measured", "-", False, reason)


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}}
    section = None
    statement = []
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                add_statement(design, section, statement)
                statement = []
    if not design["units"] or not design["die"] or not design["components"]:
        raise Unreadable(f"{path} has no units, die area or components")
    return design


def add_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
    if section == "COMPONENTS":
        design["components"][name] = (words[2], place)
    else:
        design["pins"][name] = place


def planned_range(planned):
    return planned * (1 - PLANNED_TOLERANCE), planned * (1 + PLANNED_TOLERANCE)


def core_of_rows(design):
    """The core as the box around every placement row, in microns."""
    if not design["rows"]:
        raise Unreadable("the DEF has no rows")
    units = design["units"]
    heights = sorted({y for _, y, _ in design["rows"]})
    if len(heights) < 2:
        raise Unreadable("the DEF has fewer than two row heights")
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    return [min(x for x, _, _ in design["rows"]) / units, heights[0] / units,
            max(end for _, _, end in design["rows"]) / units, (heights[-1] + row_height) / units]


def microns(design, values):
    return [value / design["units"] for value in values]


def read_report(targets, level, folder):
    """The sign-off report, or an empty one after a failing line, so that the layout's targets are still measured."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        targets.unreadable(f"{level} sign-off report", f"{path}: {error}")
        return {"name": level, "missing": True}


def report_figure(report, name):
    if report.get("missing"):
        raise Unreadable(f"no sign-off report of the {report['name']}")
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"the sign-off report of {report.get('name')} has no figure {name}")
    return value


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_ir_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} gives no limits.ir_drop_pct")
    return value


def supply_volts(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise Unreadable(f"{path} states no nom_voltage")


def counted_cells(design):
    return [master for master, _ in design["components"].values()
            if not MACROS.match(master) and not NOT_COUNTED.match(master)]


def edge_of(design, place):
    x0, y0, x1, y1 = microns(design, design["die"])
    x, y = place[0] / design["units"], place[1] / design["units"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pin_sides(targets, name, design, sides):
    wrong = []
    signals = [(pin, place) for pin, place in sorted(design["pins"].items()) if pin.split("[")[0] not in SUPPLY_PORTS]
    for pin, place in signals:
        want = next((edge for edge, prefixes in sides if pin.startswith(prefixes)), None)
        if place is None or want is None:
            wrong.append(f"{pin} has no edge" if want is None else f"{pin} is not placed")
        elif edge_of(design, place) != want:
            wrong.append(f"{pin} on {edge_of(design, place)}, not {want}")
    targets.line(name, f"{len(wrong)} of {len(signals)} off", "0 off their edge", not wrong,
                 "; ".join(wrong[:3]))


def check_ir(targets, level, report, folder, design, volts, limit, quiet=False):
    """Return {net: drop in percent} from the voltage files, checked against the report's items."""
    drops = {}
    if quiet:
        targets = Targets(silent=True)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        state = "missing" if report.get("missing") else "not run" if not check else check.get("status")
        for net in SUPPLY_PORTS:
            targets.unreadable(f"{level} IR drop {net}", f"the sign-off ir check is {state}")
        return drops
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    loads = {name for name, (master, _) in design["components"].items() if not NOT_COUNTED.match(master)}
    for net in SUPPLY_PORTS:
        name = f"{level} IR drop {net}"
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            targets.unreadable(name, f"no file {path}")
            continue
        nominal = volts if net == "VDD" else 0.0
        worst = None
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
                targets.unreadable(name, f"{path} has no Instance and Voltage columns")
                continue
            for row in reader:
                instance = row["Instance"].replace("\\", "")
                if instance in loads:
                    drop = abs(float(row["Voltage"]) - nominal)
                    if worst is None or drop > worst[0]:
                        worst = (drop, instance)
        if worst is None:
            targets.unreadable(name, f"{path} has no voltage of a cell of the DEF")
            continue
        share = 100.0 * worst[0] / volts
        drops[net] = share
        stated = re.match(r"([\d.eE+-]+) %", items.get(f"drop/{net}", ""))
        agrees = stated is not None and abs(float(stated.group(1)) - share) <= 0.01 + 0.01 * share
        note = f"{1e3 * worst[0]:.2f} mV at {worst[1]}"
        if not agrees:
            note += f"; sign-off states {items.get(f'drop/{net}', 'nothing')}"
        targets.line(name, f"{share:.3f} %", f"at most {limit} %", share <= limit and agrees, note)
    return drops


def check_bank(targets, args):
    folder = args.signoff
    print(f"reading {folder}", flush=True)
    design = read_def(os.path.join(folder, "layout", "final.def"))
    report = read_report(targets, "bank", folder)
    print(f"{len(design['components'])} components, {len(design['pins'])} pins, sign-off verdict {report.get('verdict')}",
          flush=True)

    # Utilization
    try:
        core = core_of_rows(design)
        config = read_config(args.config)
        stated = [float(value) for value in config["CORE_AREA"].split()]
        if any(abs(a - b) > 0.01 for a, b in zip(core, stated)):
            raise Unreadable(f"the layout's rows span {' '.join(f'{v:.3f}' for v in core)}, "
                             f"but {args.config} gives CORE_AREA {config['CORE_AREA']}")
        sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
        if missing:
            raise Unreadable(f"no LEF size for {', '.join(missing[:3])}")
        used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
                   if not master.startswith(("FILLER", "DECAP")))
        utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
        stated = report.get("figures", {}).get("utilisation_pct")
        targets.line("bank utilization", f"{utilization:.2f} %", f"{UTILIZATION[0]} to {UTILIZATION[1]} %",
                     UTILIZATION[0] <= utilization <= UTILIZATION[1],
                     f"sign-off states {stated:.2f} %" if isinstance(stated, (int, float)) else "")
    except (Unreadable, KeyError, OSError, ValueError) as error:
        targets.unreadable("bank utilization", str(error))

    check_pin_sides(targets, "bank pin sides", design,
                    [("south", BANK_SPINE_PORTS), ("north", BANK_L2_PORTS)])

    cells = counted_cells(design)
    slvt = sum(1 for master in cells if SLVT.search(master))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    targets.line("bank SLVT share", f"{share:.2f} % ({slvt} of {len(cells)})", f"at most {SLVT_SHARE_PCT} %",
                 share <= SLVT_SHARE_PCT)

    try:
        placed = report_figure(report, "placed_cells")
        low, high = planned_range(BANK_INSTANCES)
        targets.line("bank placed instances", f"{placed}", f"{low:.0f} to {high:.0f}", low <= placed <= high,
                     f"{len(cells)} in the DEF")
    except Unreadable as error:
        targets.unreadable("bank placed instances", str(error))

    try:
        volts = supply_volts(args.liberty)
        check_ir(targets, "bank", report, folder, design, volts, read_ir_limit(args.limits))
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        targets.unreadable("bank IR drop", str(error))


def check_top(targets, args):
    folder = args.signoff
    print(f"reading {folder} and {args.bank_signoff}", flush=True)
    design = read_def(os.path.join(folder, "layout", "final.def"))
    bank_design = read_def(os.path.join(args.bank_signoff, "layout", "final.def"))
    report = read_report(targets, "top", folder)
    bank_report = read_report(targets, "bank", args.bank_signoff)
    print(f"{len(design['components'])} components, {len(design['pins'])} pins, sign-off verdict {report.get('verdict')}",
          flush=True)

    # Outline
    x0, y0, x1, y1 = microns(design, design["die"])
    aspect = (x1 - x0) / (y1 - y0)
    targets.line("top aspect", f"{aspect:.3f} ({x1 - x0:.2f} x {y1 - y0:.2f} um)", f"{ASPECT[0]} to {ASPECT[1]}",
                 ASPECT[0] <= aspect <= ASPECT[1])

    # Banks, channels, spine and margins
    bx0, by0, bx1, by1 = microns(bank_design, bank_design["die"])
    bank_width, bank_height = bx1 - bx0, by1 - by0
    banks = {name: (value[1][0] / design["units"], value[1][1] / design["units"])
             for name, value in design["components"].items() if value[0] == "l1d_bank" and value[1]}
    rows = sorted({y for _, y in banks.values()})
    if len(banks) != BANK_COUNT or len(rows) != 2 or not design["rows"]:
        targets.unreadable("top channels", f"{len(banks)} placed banks in {len(rows)} rows, {len(design['rows'])} cell rows")
    else:
        widths = []
        for row in rows:
            xs = sorted(x for x, y in banks.values() if y == row)
            widths += [right - left - bank_width for left, right in zip(xs, xs[1:])]
        targets.line("top channels", f"{min(widths):.3f} to {max(widths):.3f} um", f"0 to {MAX_CHANNEL_UM} um",
                     len(widths) == BANK_COUNT - 2 and 0 < min(widths) and max(widths) <= MAX_CHANNEL_UM,
                     f"{len(widths)} channels")
        spine = rows[1] - rows[0] - bank_height
        targets.line("top spine", f"{spine:.3f} um", f"0 to {MAX_CHANNEL_UM} um", 0 < spine <= MAX_CHANNEL_UM)
        units = design["units"]
        heights = sorted({y for _, y, _ in design["rows"]})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
        core_bottom = heights[0] / units
        core_top = heights[-1] / units + row_height
        north = core_top - rows[1] - bank_height
        south = rows[0] - core_bottom
        targets.line("top north margin", f"{north:.3f} um", f"at least {NORTH_MARGIN_UM} um", north >= NORTH_MARGIN_UM)
        targets.line("top south margin", f"{south:.3f} um", f"at least {SOUTH_MARGIN_UM:.1f} um",
                     south >= SOUTH_MARGIN_UM)

    check_pin_sides(targets, "top pin sides", design,
                    [("west", TOP_WEST_PORTS), ("east", TOP_EAST_PORTS), ("south", TOP_SOUTH_PORTS)])

    # SLVT share, the top's own and the whole design's
    cells = counted_cells(design)
    bank_cells = counted_cells(bank_design)
    slvt = sum(1 for master in cells if SLVT.search(master))
    bank_slvt = sum(1 for master in bank_cells if SLVT.search(master))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    targets.line("top SLVT share", f"{share:.2f} % ({slvt} of {len(cells)})", f"at most {SLVT_SHARE_PCT} %",
                 share <= SLVT_SHARE_PCT)
    whole = len(cells) + BANK_COUNT * len(bank_cells)
    whole_slvt = slvt + BANK_COUNT * bank_slvt
    share = 100.0 * whole_slvt / whole if whole else 100.0
    targets.line("SLVT share in all", f"{share:.2f} % ({whole_slvt} of {whole})", f"at most {SLVT_SHARE_PCT} %",
                 share <= SLVT_SHARE_PCT)

    # Placed instances
    try:
        placed = report_figure(report, "placed_cells")
        bank_placed = report_figure(bank_report, "placed_cells")
        low, high = planned_range(TOP_INSTANCES)
        targets.line("top placed instances", f"{placed}", f"{low:.0f} to {high:.0f}", low <= placed <= high,
                     f"{len(cells)} in the DEF")
        total = placed + BANK_COUNT * bank_placed
        low, high = planned_range(PLANNED_INSTANCES)
        targets.line("placed instances in all", f"{total}", f"{low:.0f} to {high:.0f}", low <= total <= high,
                     f"{placed} + {BANK_COUNT} x {bank_placed}")
    except Unreadable as error:
        targets.unreadable("placed instances in all", str(error))

    # IR drop of the top and of both levels together
    try:
        volts = supply_volts(args.liberty)
        drops = check_ir(targets, "top", report, folder, design, volts, read_ir_limit(args.limits))
        bank_drops = check_ir(targets, "bank", bank_report, args.bank_signoff, bank_design, volts,
                              read_ir_limit(args.bank_limits), quiet=True)
        for net in SUPPLY_PORTS:
            if net in drops and net in bank_drops:
                total = drops[net] + bank_drops[net]
                targets.line(f"IR drop {net} of both levels", f"{total:.3f} %", f"at most {IR_TOTAL_PCT:.1f} %",
                             total <= IR_TOTAL_PCT)
            else:
                targets.unreadable(f"IR drop {net} of both levels", "a level's drop is not known")
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        targets.unreadable("top IR drop", str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("bank", "top"))
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (report.json, layout, ir)")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--liberty", required=True, help="a Liberty file of the power corner, for the supply")
    parser.add_argument("--config", help="the bank's flow settings, for CORE_AREA")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--bank-signoff", help="the bank's sign-off folder, at the top")
    parser.add_argument("--bank-limits", help="the bank's limits file, at the top")
    args = parser.parse_args()
    if args.level == "bank" and not args.config:
        parser.error("the bank needs --config")
    if args.level == "top" and not (args.bank_signoff and args.bank_limits):
        parser.error("the top needs --bank-signoff and --bank-limits")

    targets = Targets()
    try:
        (check_bank if args.level == "bank" else check_top)(targets, args)
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        targets.unreadable(f"{args.level} inputs", str(error))
    print(f"{args.level} targets: {targets.failures} failing", flush=True)
    return 1 if targets.failures else 0


if __name__ == "__main__":
    sys.exit(main())
