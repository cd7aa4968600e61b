#!/usr/bin/env python3
"""Floorplan and scan check of the placed l1d_bank"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

# The routed bank is held to 54 +/- 0.5% by the target check. The tree, hold buffers and clock-gate sizing add about
# 1.0 point after placement (runs/l1d_bank_outline.rst), so the placed bank is held 1.0 point lower.
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
CHAIN_BALANCE = 0.10
SPINE_PORTS = ("ld0_", "ld1_", "wake_", "clk", "rst_n")
L2_PORTS = ("st_", "fill_", "wb_", "miss_", "prb_", "mbist_", "scan_", "test_mode")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DATA_MACRO = "fakeram_256x64"
CENTRE_MACROS = ("fakeram_32x46", "fakeram7_256x32")
FOLLOW_CELLS = re.compile(r"^(BUF|INV|HB)")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "special_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = (master, place)
    elif section == "PINS":
        layer = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = (layer, place)
    elif section == "NETS":
        text = " ".join(words[2:])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            design["nets"][name].append((inst, pin))
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, ok, text):
        print(("pass: " if ok else "FAIL: ") + text)
        if not ok:
            self.failures += 1


def check_utilization(checker, design, config, sizes):
    units = design["units"]
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in design["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    checker.report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                   f"core {core_area:.0f} um2), target {UTILIZATION:.1f} +/- {UTILIZATION_TOLERANCE:.1f}")
    return units


def macro_boxes(design, sizes):
    units = design["units"]
    boxes = {}
    for name, (master, place) in design["components"].items():
        if not master.startswith("fakeram") or place is None:
            continue
        width, height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / units, place[1] / units
        boxes[name] = (master, place[2], x, y, x + width, y + height)
    return boxes


def check_macros(checker, design, config, sizes):
    die = [value / design["units"] for value in design["die"]]
    middle = (die[0] + die[2]) / 2
    boxes = macro_boxes(design, sizes)
    counts = defaultdict(int)
    for name, (master, orient, x0, y0, x1, y1) in sorted(boxes.items()):
        counts[master] += 1
        centre = (x0 + x1) / 2
        if master == DATA_MACRO:
            inward = (orient == "FN" and centre < middle) or (orient == "N" and centre > middle)
            at_side = min(x0 - die[0], die[2] - x1) < 2.0
            checker.report(inward and at_side, f"data macro {name} {orient} at x {x0:.2f} to {x1:.2f} um: "
                           "in a side column with its pins turned inward")
        elif master in CENTRE_MACROS:
            checker.report(abs(centre - middle) < 0.2 * (die[2] - die[0]),
                           f"macro {name} {orient} centred at x {centre:.2f} um, in the middle fifth of the width")
    checker.report(counts[DATA_MACRO] == 4 and counts["fakeram_32x46"] == 5 and counts["fakeram7_256x32"] == 1,
                   f"ten macros placed: {dict(counts)}")

    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    units = design["units"]
    intruders = []
    for name, (master, place) in design["components"].items():
        if master.startswith("fakeram") or place is None or master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0 = place[0] / units, place[1] / units
        x1, y1 = x0 + width, y0 + height
        for macro, (_, _, mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + halo_x - 1e-3 and x1 > mx0 - halo_x + 1e-3 and y0 < my1 + halo_y - 1e-3 and y1 > my0 - halo_y + 1e-3:
                intruders.append(f"{name} by {macro}")
    checker.report(not intruders, f"keep-outs of {halo_x} x {halo_y} um around the macros are free of cells"
                   + (f": {len(intruders)} intrude, such as {intruders[0]}" if intruders else ""))


def check_pins(checker, design):
    units = design["units"]
    die = [value / units for value in design["die"]]
    wrong = []
    for name, (layer, place) in sorted(design["pins"].items()):
        if name in ("VDD", "VSS") or place is None:
            continue
        y = place[1] / units
        base = name.split("[")[0]
        if base.startswith(SPINE_PORTS) or base in SPINE_PORTS:
            edge_ok = abs(y - die[1]) < 1.0
            side = "spine (bottom)"
        elif base.startswith(L2_PORTS) or base in L2_PORTS:
            edge_ok = abs(y - die[3]) < 1.0
            side = "L2 (top)"
        else:
            wrong.append(f"{name} belongs to no edge")
            continue
        if not edge_ok:
            wrong.append(f"{name} at y {y:.2f} um, not on the {side} edge")
        if layer not in LAYERS[:6]:
            wrong.append(f"{name} on {layer}")
    checker.report(not wrong, f"{len(design['pins'])} pins on their edges and on M1 to M6"
                   + (f": {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_chains(checker, design, config):
    components = design["components"]
    loads = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                loads[net].append((inst, pin))
                net_of[(inst, pin)] = net
    first_stages = config.get("BANK_SYNC_FIRST", "").split()
    count = int(config.get("BANK_SCAN_CHAINS", "4"))
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}

    def next_stage(net, port):
        queue = deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            if port_net.get(port) == current:
                return "port"
            for inst, pin in loads[current]:
                master = components.get(inst, ("", None))[0]
                if pin == "SI" and master.startswith("SDF"):
                    return inst
                if FOLLOW_CELLS.match(master) and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return None

    lengths = []
    visited = set()
    for chain in range(count):
        start = port_net.get(f"scan_in[{chain}]")
        flops = []
        net = start
        end = None
        while net is not None:
            stage = next_stage(net, f"scan_out[{chain}]")
            if stage in (None, "port"):
                end = stage
                break
            if stage in visited:
                end = "loop"
                break
            visited.add(stage)
            flops.append(stage)
            net = net_of.get((stage, "QN"))
        lengths.append(len(flops))
        checker.report(end == "port" and flops, f"chain {chain}: {len(flops)} flops from scan_in[{chain}] "
                       f"to scan_out[{chain}]" + ("" if end == "port" else f", broken ({end})"))
        if flops:
            last = flops[-1]
            checker.report(not any(re.fullmatch(p.replace("*", ".*"), last) for p in first_stages),
                           f"chain {chain} ends on {last}, no synchronizer's first stage")
    checker.report(len(lengths) == count and max(lengths) > 0 and
                   (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths),
                   f"chain lengths {lengths} within {CHAIN_BALANCE:.0%} of each other")
    missing = scan_flops - visited
    checker.report(not missing, f"{len(visited)} of {len(scan_flops)} scan flops on a chain"
                   + (f", such as {sorted(missing)[0]} off every chain" if missing else ""))


def check_gates(checker, design):
    components = design["components"]
    driver_of = {}
    net_of = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net
                if pin == "Y":
                    driver_of[net] = inst
    enable = port_net.get("scan_en")
    gates = sorted(name for name, (master, _) in components.items() if master.startswith("ICG"))
    loose = []
    for gate in gates:
        net = net_of.get((gate, "SE"))
        for _ in range(16):
            if net is None or net == enable:
                break
            driver = driver_of.get(net)
            if driver is None or not components[driver][0].startswith("BUF"):
                net = None
                break
            net = net_of.get((driver, "A"))
        if net is None or net != enable:
            loose.append(gate)
    checker.report(not loose, f"{len(gates) - len(loose)} of {len(gates)} clock gates have their test enable on scan_en"
                   + (f", not {loose[0]}" if loose else ""))


def check_settings(checker, design, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    bottom = config.get("MIN_ROUTING_LAYER", "")
    checker.report(top == "M6" and bottom in ("M1", "M2"), f"routing layers {bottom} to {top}, within M1 to M6")
    high = sorted(layer for layer in design["special_layers"] if layer in LAYERS[6:])
    checker.report(not high, "supply wires on M6 and below" + (f": also on {high}" if high else ""))
    barred = config.get("DONT_USE_CELLS", "")
    checker.report("DFFHQx4" in barred, "flops without a scan twin (DFFHQx4) are barred")
    plain = [name for name, (master, _) in design["components"].items() if master.startswith(("DFFHQx4", "DFFHQN", "DFFLQ"))]
    checker.report(not plain, "every flip-flop is a scan flop" + (f": {len(plain)} are not, such as {plain[0]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_file)
    print(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    checker = Checker()
    check_utilization(checker, design, config, sizes)
    check_macros(checker, design, config, sizes)
    check_pins(checker, design)
    check_chains(checker, design, config)
    check_gates(checker, design)
    check_settings(checker, design, config)
    print(f"{checker.failures} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
