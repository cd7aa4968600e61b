#!/usr/bin/env python3
"""Bad cases for the DRC window tally"""

import json
import os
import sys

import klayout.db as kdb

out = sys.argv[1]


def write_window(folder, boundary, wiring):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("l1d_bank")
    if boundary:
        top.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 121.176, 109.08))
    if wiring:
        top.shapes(layout.layer(21, 0)).insert(kdb.DBox(36.7, 49.0, 47.2, 60.1))
    layout.write(os.path.join(folder, "drc", "window0.gds"))


def write_report(folder, checks):
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"checks": checks}, handle)


# Window without the die boundary
write_window(os.path.join(out, "no_boundary"), False, True)
write_report(os.path.join(out, "no_boundary"), {"drc": {"status": "pass"}})

# Window without wiring to place it
write_window(os.path.join(out, "no_wiring"), True, False)
write_report(os.path.join(out, "no_wiring"), {"drc": {"status": "pass"}})

# Run without windows
os.makedirs(os.path.join(out, "no_windows", "drc"), exist_ok=True)
write_report(os.path.join(out, "no_windows"), {"drc": {"status": "pass"}})

# Run whose report has no drc check
write_window(os.path.join(out, "no_drc_check"), True, True)
write_report(os.path.join(out, "no_drc_check"), {"slack": {"status": "pass"}})

# Run without a report
write_window(os.path.join(out, "no_report"), True, True)
