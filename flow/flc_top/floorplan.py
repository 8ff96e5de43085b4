#!/usr/bin/env python3
import argparse
import math
import re
import sys

# placement grids (um)
SLICE_X_GRID = 0.432    # common multiple of the M5 track pitch and the site width
SLICE_Y_GRID = 2.16     # common multiple of the row height and the M4 track pitch
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_INSET = 1.08

COLUMNS = 4
CHANNEL_MAX = 10.0
BAND_TARGET = 50.0
EDGE_X = 7.3
EDGE_Y = 4.3


def slice_outline(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+flc_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"{lef_path}: no SIZE for flc_slice")
    return float(match.group(1)), float(match.group(2))


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def derive(width, height):
    pitch_x = snap_down(width + CHANNEL_MAX, SLICE_X_GRID)
    channel = round(pitch_x - width, 4)
    if channel <= 0:
        sys.exit("slice too wide for its channel grid")
    left = snap_up(EDGE_X, SLICE_X_GRID)
    die_width = snap_up(2 * left + (COLUMNS - 1) * pitch_x + width, SITE_WIDTH)

    south_y = snap_up(EDGE_Y, SLICE_Y_GRID)
    band_low = south_y + height
    north_y = round(round((band_low + BAND_TARGET) / SLICE_Y_GRID) * SLICE_Y_GRID, 4)
    die_height = snap_up(north_y + height + south_y, ROW_HEIGHT)

    slots = []
    for column in range(COLUMNS):
        x = round(left + column * pitch_x, 4)
        slots.append((f"u_slice_{column}", x, north_y, "R0"))
        slots.append((f"u_slice_{column + COLUMNS}", x, south_y, "MX"))
    slots.sort(key=lambda slot: int(slot[0].rsplit("_", 1)[1]))
    return {
        "die": (0.0, 0.0, die_width, die_height),
        "core": (CORE_INSET, CORE_INSET, round(die_width - CORE_INSET, 4), round(die_height - CORE_INSET, 4)),
        "band": (round(band_low, 4), north_y),
        "channel": channel,
        "slots": slots,
        "slice": (width, height),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--format", choices=["make", "tcl", "text"], default="text")
    parser.add_argument("--field", choices=["die", "core"])
    args = parser.parse_args()
    plan = derive(*slice_outline(args.lef))

    if args.format == "make":
        print(" ".join(f"{value:g}" for value in plan[args.field]))
    elif args.format == "tcl":
        print(f"set band_low {plan['band'][0]}")
        print(f"set band_high {plan['band'][1]}")
        print("set slice_slots {")
        for name, x, y, orientation in plan["slots"]:
            print(f"    {{{name} {x} {y} {orientation}}}")
        print("}")
    else:
        die = plan["die"]
        print(f"slice      {plan['slice'][0]:.3f} x {plan['slice'][1]:.3f} um")
        print(f"die        {die[2]:.3f} x {die[3]:.3f} um")
        print(f"band       {plan['band'][0]:.3f} to {plan['band'][1]:.3f} um, {plan['band'][1] - plan['band'][0]:.3f} um high")
        print(f"channel    {plan['channel']:.3f} um")
        for name, x, y, orientation in plan["slots"]:
            print(f"{name:10s} {x:9.3f} {y:9.3f} {orientation}")


if __name__ == "__main__":
    main()
