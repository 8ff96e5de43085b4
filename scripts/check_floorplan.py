#!/usr/bin/env python3
"""Hold a placed slice DEF and its flow settings to the floorplan and scan targets, and any DEF to the excluded-cell list."""

import argparse
import fnmatch
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
MACRO = "fakeram_256x128"
KEEPOUT_MIN_UM = 1.0
TOP_LAYER = 5
PLANNED = {("west", "lower"): "FN", ("west", "upper"): "S", ("east", "lower"): "N", ("east", "upper"): "FS"}
PIN_EDGE_EAST = {"FN", "S"}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
CLOCK_GATE_INSTANCE = "u_icg"


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\b.*?;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [item.split() for item in match.group(2).split(";") if item.strip()]
    return found


def layer_level(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
        self.die = box
        rows = [[int(value) for value in match.groups()] for match in
                re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
        self.rows = rows
        parts = sections(text)
        self.components = {}
        for words in parts.get("COMPONENTS", []):
            if words[0] != "-":
                continue
            place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            location = (int(words[place + 2]), int(words[place + 3]), words[place + 5]) if place else None
            self.components[words[1]] = (words[2], location)
        self.pins = []
        for words in parts.get("PINS", []):
            if words[0] != "-":
                continue
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
            location = None
            if place and "LAYER" in words:
                shape = words.index("LAYER")
                low = min(int(words[shape + 4]), int(words[shape + 8]))
                high = max(int(words[shape + 4]), int(words[shape + 8]))
                y = int(words[place + 3])
                flipped = words[place + 5] in ("S", "FS")
                location = (int(words[place + 2]), y - high if flipped else y + low)
            self.pins.append((words[1], words[words.index("NET") + 1], use, layers, location))
        self.placement_blockages = []
        self.layer_blockages = []
        for words in parts.get("BLOCKAGES", []):
            numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
            if len(numbers) < 4:
                continue
            rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            if "PLACEMENT" in words:
                self.placement_blockages.append(rect)
            elif "LAYER" in words:
                self.layer_blockages.append((words[words.index("LAYER") + 1], rect))
        self.nets = {}
        for words in parts.get("NETS", []):
            if words[0] != "-":
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            self.nets[words[1]] = pins
        self.special_layers = {word for words in parts.get("SPECIALNETS", []) for word in words if re.match(r"M\d+$", word)}

    def um(self, value):
        return value / self.units


def check(design, sizes, settings):
    failures = []
    notes = []

    # routing layers
    top = layer_level(settings.get("MAX_ROUTING_LAYER", ""))
    if not top or top > TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M{TOP_LAYER} or below")
    for variable in ("IO_PLACER_H", "IO_PLACER_V"):
        if layer_level(settings.get(variable, "")) > TOP_LAYER:
            failures.append(f"{variable} is above M{TOP_LAYER}")
    for layer in design.special_layers:
        if layer_level(layer) > TOP_LAYER:
            failures.append(f"supply wires on {layer}")

    # utilization over the core, cells, taps and macros
    if not design.rows:
        failures.append("no rows")
        return failures, notes
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[0] + row[2] * row[4] for row in design.rows), max(row[1] + row[3] * 270 for row in design.rows))
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    used = 0.0
    for name, (master, _) in design.components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    notes.append(f"utilization {utilization:.1f}% of a {design.um(core[2] - core[0]):.2f} x {design.um(core[3] - core[1]):.2f} um core")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")

    # macros: columns, flips and keep-outs
    macros = {name: location for name, (master, location) in design.components.items() if master == MACRO}
    if len(macros) != 4:
        failures.append(f"{len(macros)} {MACRO} macros, not 4")
    width, height = sizes.get(MACRO, (0.0, 0.0))
    middle_x = (core[0] + core[2]) / 2
    lows = sorted({location[1] for location in macros.values() if location})
    reserved = {layer: [rect for name, rect in design.layer_blockages if name == layer] for layer in ("M3", "M5")}
    for name, location in sorted(macros.items()):
        if not location:
            failures.append(f"{name} is not placed")
            continue
        x, y, orient = location
        column = "west" if x < middle_x else "east"
        row = "lower" if y == lows[0] else "upper"
        planned = PLANNED[(column, row)]
        if orient != planned:
            failures.append(f"{name} ({column} {row}) is {orient}, planned {planned}")
        edge = x + round(width * design.units) if orient in PIN_EDGE_EAST else x
        top_y = y + round(height * design.units)
        outward = 1 if orient in PIN_EDGE_EAST else -1
        keepouts = [rect for rect in design.placement_blockages
                    if (rect[0] if outward > 0 else rect[2]) == edge and rect[1] <= y and rect[3] >= top_y
                    and design.um(rect[2] - rect[0]) >= KEEPOUT_MIN_UM]
        if not keepouts:
            failures.append(f"{name} has no keep-out of {KEEPOUT_MIN_UM} um or more along its pin edge")
        for layer, rects in reserved.items():
            if not any((rect[0] if outward > 0 else rect[2]) == edge and rect[1] < top_y and rect[3] > y for rect in rects):
                failures.append(f"{name} has no reserved pin access on {layer}")

    # pins on the south edge
    south = design.die[1]
    for name, net, use, layers, location in design.pins:
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            failures.append(f"pin {name} is not placed")
        elif location[1] != south:
            failures.append(f"pin {name} is at ({design.um(location[0]):.3f}, {design.um(location[1]):.3f}), not on the south edge")
        for layer in layers:
            if layer_level(layer) > TOP_LAYER:
                failures.append(f"pin {name} is on {layer}")

    # scan chains, traced from each scan_in pin through SI and QN
    chain_max = int(settings.get("SCAN_CHAIN_MAX", "600"))
    net_of_pin = {name: net for name, net, use, layers, location in design.pins}
    loads = {}
    drivers = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((component, pin))
            if pin in ("QN", "Y"):
                drivers[(component, pin)] = net

    def next_stage(net):
        """The flop whose SI the net reaches through buffers and inverters, or the end at scan_out."""
        frontier = [net]
        # repair can put a long buffer tree between a shared QN and the next SI
        for _ in range(32):
            reached = []
            for current in frontier:
                for component, pin in loads.get(current, []):
                    if pin == "SI":
                        return "flop", component
                if net_of_pin.get(f"scan_out[{index}]") == current:
                    return "end", None
                for component, pin in loads.get(current, []):
                    master = design.components.get(component, ("", None))[0]
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        reached.append(drivers.get((component, "Y")))
            frontier = [item for item in reached if item]
        return None, None
    chains = sorted(name for name in net_of_pin if re.match(r"scan_in\[\d+\]$", name))
    if not chains:
        failures.append("no scan_in pins")
    for port in chains:
        index = port[len("scan_in["):-1]
        net = net_of_pin[port]
        flops = 0
        seen = set()
        ended = False
        while net and net not in seen:
            seen.add(net)
            kind, flop = next_stage(net)
            if kind == "end":
                ended = True
                break
            if kind != "flop":
                break
            flops += 1
            net = drivers.get((flop, "QN"))
        notes.append(f"chain {index}: {flops} flops")
        if not ended:
            failures.append(f"chain {index} does not reach scan_out[{index}]")
        if flops == 0:
            failures.append(f"chain {index} holds no flop")
        if flops > chain_max:
            failures.append(f"chain {index} holds {flops} flops, over {chain_max}")
    return failures, notes


def check_cells(design, classes, patterns):
    failures = []
    if not patterns:
        return ["no excluded-cell list given"], []

    # scan_en and the tree repair built on it, which mixes buffers and inverter pairs
    outputs = {}
    enable_of = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            if pin == "Y":
                outputs[component] = net
            elif pin == "SE":
                enable_of[component] = net
    polarity = {}
    frontier = [(net, False) for name, net, use, layers, location in design.pins if name == "scan_en"]
    while frontier:
        net, inverted = frontier.pop()
        if net in polarity:
            continue
        polarity[net] = inverted
        for component, pin in design.nets.get(net, []):
            master = design.components.get(component, ("", None))[0]
            if pin == "A" and component in outputs and re.match(r"(BUF|HB|INV)", master):
                frontier.append((outputs[component], inverted != master.startswith("INV")))
    enables = {net for net, inverted in polarity.items() if not inverted}

    # the scan swap turns each DFFHQN into the SDFH of the same drive and threshold
    twins = {"SDFH" + name[len("DFFHQN"):] for name in classes if name.startswith("DFFHQN")}

    # scan flops and clock gates pass only as the swap and the wrappers place them, fill cells carry no logic
    allowed = {"scan flops": 0, "clock gates": 0, "fill cells": 0}
    found = {}
    for name, (master, _) in design.components.items():
        pattern = next((pattern for pattern in patterns if fnmatch.fnmatchcase(master, pattern)), None)
        if not pattern:
            continue
        on_scan_enable = enable_of.get(name) in enables
        wrapped = re.search(rf"(^|\.){CLOCK_GATE_INSTANCE}$", name)
        if classes.get(master) == "CORE SPACER":
            allowed["fill cells"] += 1
        elif master in twins and on_scan_enable:
            allowed["scan flops"] += 1
        elif master == CLOCK_GATE and wrapped and on_scan_enable:
            allowed["clock gates"] += 1
        elif master in twins or (master == CLOCK_GATE and wrapped):
            found.setdefault((master, "has SE off scan_en"), []).append(name)
        elif master == CLOCK_GATE:
            found.setdefault((master, "is not a clock-gate wrapper's cell"), []).append(name)
        else:
            found.setdefault((master, f"is excluded by {pattern}"), []).append(name)

    for (master, reason), names in sorted(found.items(), key=lambda item: -len(item[1])):
        if len(names) == 1:
            failures.append(f"{master} on {names[0]} {reason}")
        else:
            failures.append(f"{master} on {len(names)} cells {reason}, first {names[0]}")
    total = sum(len(names) for names in found.values())
    notes = [f"{total} excluded cells, {allowed['scan flops']} scan flops, {allowed['clock gates']} clock gates "
             f"and {allowed['fill cells']} fill cells"]
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--dont-use", required=True, help="excluded cell patterns, separated by spaces")
    parser.add_argument("--cells-only", action="store_true", help="run only the excluded-cell check")
    args = parser.parse_args()
    if not args.cells_only and not args.config:
        parser.error("--config is needed unless --cells-only is given")

    design = Design(args.def_path)
    sizes, classes = read_lef(args.lef)
    failures, notes = check_cells(design, classes, args.dont_use.split())
    if not args.cells_only:
        floorplan_failures, floorplan_notes = check(design, sizes, read_config(args.config))
        failures = floorplan_failures + failures
        notes = floorplan_notes + notes
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(("excluded-cell check " if args.cells_only else "floorplan check ") + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
