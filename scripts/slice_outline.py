#!/usr/bin/env python3
"""Outline of flc_slice from its synthesized area, for the floorplan."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.52
ROW = 0.27
SITE = 0.054
MACRO_COUNT = 4
MACRO_GAP = 0.024
SOUTH_CHANNEL = 6.9
EDGE_MARGIN = 0.54
PIN_MARGIN = 1.08
TAP_PITCH = 25.0
TAP_AREA = 0.108 * ROW
SCAN_GROWTH = 1.35 * ROW - 1.08 * ROW
REPAIR_ALLOWANCE = 0.08
KEEPOUT = 2.16
MIN_SPINE = 20.0


def macro_size(lef):
    with open(lef) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    return figures


def outline(figures, macro_width, macro_height):
    rows = math.ceil((2 * macro_height + MACRO_GAP + SOUTH_CHANNEL) / ROW)
    core_height = rows * ROW
    macro_area = MACRO_COUNT * macro_width * macro_height
    logic_area = figures["std_cell_area_um2"] * (1 + REPAIR_ALLOWANCE) + figures["flops"] * SCAN_GROWTH
    width = 0.0
    for _ in range(20):
        taps = rows * (math.floor(width / TAP_PITCH) + 3)
        needed = (macro_area + logic_area + taps * TAP_AREA) / UTILIZATION / core_height
        needed = max(needed, 2 * (macro_width + KEEPOUT) + MIN_SPINE)
        width = math.ceil(needed / SITE) * SITE
    core = (EDGE_MARGIN, PIN_MARGIN, EDGE_MARGIN + width, PIN_MARGIN + core_height)
    die = (0.0, 0.0, core[2] + EDGE_MARGIN, core[3] + EDGE_MARGIN)
    return {
        "die": die,
        "core": core,
        "rows": rows,
        "macro_area": macro_area,
        "logic_area": logic_area,
        "taps": taps,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="synthesis summary")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"))
    parser.add_argument("--field", choices=["die", "core", "report"], default="report")
    args = parser.parse_args()

    if not os.path.exists(args.summary):
        sys.exit(f"no synthesis summary at {args.summary}")
    macro_width, macro_height = macro_size(args.lef)
    plan = outline(read_summary(args.summary), macro_width, macro_height)
    if args.field == "report":
        core = plan["core"]
        die = plan["die"]
        print(f"die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
        print(f"macros {plan['macro_area']:.1f} um2, logic after scan and repair {plan['logic_area']:.1f} um2, "
              f"taps {plan['taps']}")
    else:
        print(" ".join(f"{value:.3f}" for value in plan[args.field]))


if __name__ == "__main__":
    main()
