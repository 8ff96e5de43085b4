#!/usr/bin/env python3
import argparse
import re
import sys

CHANNEL_MAX_UM = 10.0
EDGE_TOLERANCE_UM = 1.0

# edge of the master that lands on each placed edge, by DEF orientation
FLIPS = {
    "N": {},
    "FS": {"S": "N", "N": "S"},
    "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
    "FN": {"W": "E", "E": "W"},
}


def read_lef(path, master):
    text = open(path).read()
    body = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    if not body:
        sys.exit(f"{path}: no MACRO {master}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    edges = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if y1 <= EDGE_TOLERANCE_UM:
                edges.add("S")
            elif y2 >= height - EDGE_TOLERANCE_UM:
                edges.add("N")
            elif x1 <= EDGE_TOLERANCE_UM:
                edges.add("W")
            elif x2 >= width - EDGE_TOLERANCE_UM:
                edges.add("E")
            else:
                edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        sys.exit(f"{path}: signal pins of {master} are not on one edge ({sorted(edges)})")
    return width, height, edges.pop()


def read_def(path, master):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS")
    scale = float(units.group(1))
    components = re.search(r"COMPONENTS\s+\d+\s*;(.*?)END\s+COMPONENTS", text, re.S)
    if not components:
        sys.exit(f"{path}: no COMPONENTS")
    slices = []
    pattern = rf"-\s+(\S+)\s+{master}\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orientation in re.findall(pattern, components.group(1)):
        slices.append({"name": name, "x": int(x) / scale, "y": int(y) / scale, "orientation": orientation})
    return slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="flc_slice")
    parser.add_argument("--count", type=int, default=8)
    args = parser.parse_args()

    width, height, port_edge = read_lef(args.lef, args.master)
    slices = read_def(args.def_file, args.master)
    faults = []
    if len(slices) != args.count:
        faults.append(f"{len(slices)} placed instances of {args.master}, expected {args.count}")
    if not slices:
        report(faults)

    for item in slices:
        if item["orientation"] not in FLIPS:
            faults.append(f"{item['name']}: orientation {item['orientation']} turns the slice on its side")
            item["edge"] = "?"
        else:
            item["edge"] = FLIPS[item["orientation"]].get(port_edge, port_edge)

    # rows of slices by their bottom edge
    rows = {}
    for item in slices:
        rows.setdefault(round(item["y"], 3), []).append(item)
    if len(rows) != 2:
        faults.append(f"slices stand in {len(rows)} rows, expected 2")
        report(faults)
    lower_y, upper_y = sorted(rows)
    band = upper_y - (lower_y + height)
    print(f"band between slice rows: {band:.3f} um")
    if band <= 0:
        faults.append(f"slice rows overlap by {-band:.3f} um")

    # port edges face the band
    for item in rows[upper_y]:
        if item["edge"] != "S":
            faults.append(f"{item['name']}: ports face {item['edge']}, away from the band below it")
    for item in rows[lower_y]:
        if item["edge"] != "N":
            faults.append(f"{item['name']}: ports face {item['edge']}, away from the band above it")

    # channels between neighbours in a row
    for y in (upper_y, lower_y):
        row = sorted(rows[y], key=lambda item: item["x"])
        for left, right in zip(row, row[1:]):
            channel = right["x"] - (left["x"] + width)
            print(f"channel {left['name']} | {right['name']}: {channel:.3f} um")
            if channel < 0:
                faults.append(f"{left['name']} and {right['name']} overlap by {-channel:.3f} um")
            elif channel > CHANNEL_MAX_UM + 1e-6:
                faults.append(f"channel {left['name']} | {right['name']} is {channel:.3f} um, over {CHANNEL_MAX_UM} um")
    report(faults)


def report(faults):
    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
