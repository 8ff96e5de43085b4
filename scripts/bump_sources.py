#!/usr/bin/env python3
"""Write the supply feed points of the top's bumps into the [power] table of a sign-off configuration."""

import argparse
import math
import re
import sys

PITCH = 50.0    # bump pitch of each rail (um)
PAD = 16.0      # bump pad width (um)
FEED_STEP = 1.6  # spacing of the feed points along a strap under a pad (um), the M9 strap width
RAILS = ("VDD", "VSS")


def read_def(path, layer):
    """Die box and the straps of each rail on one layer, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")

    straps = {rail: [] for rail in RAILS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            tokens = segment.split()
            if len(tokens) < 2 or tokens[0] != layer:
                continue
            width = float(tokens[1]) / units
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            if len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            straps[name.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"{path}: no {layer} straps on {rail}")
    return die, straps


def bump_sites(die):
    """Both rails on a 50 um grid each, the second offset by half a pitch in x and y, centred on the die."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(math.floor((width - PAD - PITCH / 2) / PITCH)) + 1
    rows = int(math.floor((height - PAD - PITCH / 2) / PITCH)) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH - PITCH / 2) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH - PITCH / 2) / 2
    sites = {}
    for index, rail in enumerate(RAILS):
        offset = index * PITCH / 2
        sites[rail] = [(x0 + offset + column * PITCH, y0 + offset + row * PITCH)
                       for row in range(rows) for column in range(columns)]
    return sites


def along_pad(centre, low, high):
    """Positions along a strap under a pad centred at centre, FEED_STEP apart, within the pad and the strap."""
    steps = int((PAD / 2 - FEED_STEP / 2) // FEED_STEP)
    return [centre + step * FEED_STEP for step in range(-steps, steps + 1)
            if low + FEED_STEP / 2 <= centre + step * FEED_STEP <= high - FEED_STEP / 2]


def feed_points(sites, straps, layer):
    """Points on every strap of the bump's rail that runs under its pad, along the strap's length under the pad.

    The pad touches each strap over the whole length that it covers, so the feed is spread along that length at
    FEED_STEP, the strap's width, and not taken at the pad's centre alone."""
    points = []
    for x, y in sites:
        found = 0
        for x_low, y_low, x_high, y_high, width in straps:
            vertical = (y_high - y_low) > (x_high - x_low)
            if vertical:
                centre = (x_low + x_high) / 2
                if abs(centre - x) <= PAD / 2 and y_low <= y <= y_high:
                    points.extend((layer, round(centre, 3), round(along, 3))
                                  for along in along_pad(y, y_low, y_high))
                    found += 1
            else:
                centre = (y_low + y_high) / 2
                if abs(centre - y) <= PAD / 2 and x_low <= x <= x_high:
                    points.extend((layer, round(along, 3), round(centre, 3))
                                  for along in along_pad(x, x_low, x_high))
                    found += 1
        if not found:
            sys.exit(f"no {layer} strap under the bump at ({x:.2f}, {y:.2f})")
    return sorted(set(points))


def write_sources(config, sources):
    """Replace the sources keys of the [power] table, keeping every other line."""
    with open(config) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index("[power]")
    except ValueError:
        sys.exit(f"{config}: no [power] table")
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    body = []
    skipping = False
    for line in lines[start + 1:end]:
        if line.startswith("sources."):
            skipping = not line.rstrip().endswith("]") or line.rstrip().endswith("[")
            continue
        if skipping:
            skipping = line.strip() != "]"
            continue
        body.append(line)
    while body and body[-1] == "":
        body.pop()
    for rail, points in sources.items():
        body.append(f"sources.{rail} = [")
        body.extend(f'    ["{layer}", {x}, {y}],' for layer, x, y in points)
        body.append("]")
    tail = lines[end:]
    if tail:
        body.append("")
    with open(config, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + tail).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--config", help="sign-off configuration whose [power] sources are replaced")
    args = parser.parse_args()

    die, straps = read_def(args.def_path, args.layer)
    sites = bump_sites(die)
    sources = {rail: feed_points(sites[rail], straps[rail], args.layer) for rail in RAILS}
    for rail in RAILS:
        print(f"{rail}: {len(sites[rail])} bumps, {len(sources[rail])} feed points on "
              f"{len(straps[rail])} {args.layer} straps")
    if args.config:
        write_sources(args.config, sources)
    else:
        for rail, points in sources.items():
            print(f"sources.{rail} = {[list(point) for point in points]}")


if __name__ == "__main__":
    main()
