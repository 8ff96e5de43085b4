#!/usr/bin/env python3
"""Spare cells taken, nets rerouted and masks touched by a metal-only change, from the base and ECO DEFs."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

READ_SECTIONS = ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS")
NEEDED_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL")
MACROS = ("fakeram_256x128", "flc_slice")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_PROPERTIES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN",
                  "ESTCAP", "PROPERTY")

SECTION_START = re.compile(r"^(VIAS|COMPONENTS|NETS|SPECIALNETS) (\d+) ;$")
SECTION_END = re.compile(r"^END (VIAS|COMPONENTS|NETS|SPECIALNETS)$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TIE_CELL = re.compile(r"^spare_(?P<site>.+)_tie_(?P<number>\d+)$")
SPARE_CELL = re.compile(r"^spare_(?P<site>.+)_(?P<master>[A-Za-z0-9]+x[A-Za-z0-9]*)_(?P<number>\d+)$")
TIE_NET = re.compile(r"^spare_.+_tie_\d+_lo$")
METAL = re.compile(r"^M([1-9])$")
CUT = re.compile(r"^V([1-9])$")
VIA_NAME = (re.compile(r"^VIA([1-9])([1-9])"), re.compile(r"^M([1-9])_M([1-9])"), re.compile(r"^via([1-9])_([1-9])_"))

# one routing statement a line, as the router writes them
_NUMBER = r"-?\d+"
_POINT = rf"\( (?:{_NUMBER}|\*) (?:{_NUMBER}|\*)(?: {_NUMBER})? \)"
_ELEMENT = (rf"(?:MASK \d+ )?(?:{_POINT}|VIRTUAL {_POINT}|RECT \( {_NUMBER} {_NUMBER} {_NUMBER} {_NUMBER} \)"
            r"|[A-Za-z_][\w.\-\[\]]*(?: (?:N|S|E|W|FN|FS|FE|FW))?)")
ROUTE_LINE = re.compile(rf"(?:\+ (?:{'|'.join(ROUTE_STARTS)})|NEW) \S+(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?"
                        rf"(?: {_ELEMENT})+(?: +;)?")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
VIA_TOKEN = re.compile(r"(?<=[)\d]) ([A-Za-z_][\w.\-\[\]]*)")
NOT_VIAS = ORIENTS | {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"}


class DefError(Exception):
    pass


class Net:
    __slots__ = ("pins", "use", "routing")

    def __init__(self):
        self.pins = []
        self.use = "SIGNAL"
        self.routing = []


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        self.via_lines = []
        self.component_lines = []
        self.masters = {}
        self.special_lines = []
        self.nets = {}
        self.route_layers = set()
        self.via_names = set()
        self.read()

    def error(self, number, text):
        raise DefError(f"{self.path}:{number}: {text}")

    def read(self):
        if not self.path.is_file():
            raise DefError(f"no DEF at {self.path}")
        section = None
        expected = {}
        counted = Counter()
        net = None
        statement = []
        with self.path.open() as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if section is None:
                    start = SECTION_START.match(text)
                    if start:
                        section = start.group(1)
                        if section in expected:
                            self.error(number, f"second {section} section")
                        expected[section] = int(start.group(2))
                    continue
                if SECTION_END.match(text):
                    if text != f"END {section}":
                        self.error(number, f"{text} inside {section}")
                    if statement or (net is not None and section == "NETS"):
                        self.error(number, f"{section} ends inside a statement")
                    section = None
                    continue
                if not text:
                    continue
                if text.startswith("- "):
                    if statement or net is not None:
                        self.error(number, f"new {section} statement before the last one ended")
                    counted[section] += 1
                if section == "NETS":
                    net = self.read_net_line(number, text, net)
                    continue
                if not statement and not text.startswith("- "):
                    self.error(number, f"{section} statement does not start with '- '")
                statement.append(text)
                if section == "COMPONENTS":
                    self.component_lines.append(text)
                elif section == "SPECIALNETS":
                    self.special_lines.append(text)
                if text.endswith(";"):
                    if section == "COMPONENTS":
                        self.read_component(number, " ".join(statement))
                    elif section == "VIAS":
                        self.via_lines.append(" ".join(statement))
                    statement = []
        if section is not None:
            raise DefError(f"{self.path}: {section} section has no END (the file is cut short)")
        for name in NEEDED_SECTIONS:
            if name not in expected:
                raise DefError(f"{self.path}: no {name} section")
        for name, count in expected.items():
            if counted[name] != count:
                raise DefError(f"{self.path}: {name} announces {count} statements and holds {counted[name]}")
        if not self.masters:
            raise DefError(f"{self.path}: COMPONENTS is empty")
        if not self.nets:
            raise DefError(f"{self.path}: NETS is empty")

    def read_component(self, number, text):
        tokens = text.split()
        if len(tokens) < 4 or tokens[-1] != ";" or (len(tokens) > 4 and tokens[3] != "+"):
            self.error(number, f"cannot read component: {text[:120]}")
        name, master = tokens[1], tokens[2]
        if name in self.masters:
            self.error(number, f"component {name} twice")
        self.masters[name] = master

    def read_net_line(self, number, text, net):
        tokens = text.split()
        ended = tokens[-1] == ";"
        if tokens[0] == "NEW" or (tokens[0] == "+" and len(tokens) > 1 and tokens[1] in ROUTE_STARTS):
            if net is None:
                self.error(number, "routing outside a net")
            if not ROUTE_LINE.fullmatch(text):
                self.error(number, f"cannot read routing: {text[:120]}")
            net.routing.append(text[:-1].rstrip() if ended else text)
            self.route_layers.add(tokens[2] if tokens[0] == "+" else tokens[1])
            self.via_names.update(VIA_TOKEN.findall(text))
            return None if ended else net
        if tokens[0] == "-":
            if len(tokens) < 2:
                self.error(number, "net without a name")
            name = tokens[1]
            if name in self.nets:
                self.error(number, f"net {name} twice")
            net = Net()
            self.nets[name] = net
            tokens = tokens[2:]
        elif net is None:
            self.error(number, f"cannot read NETS line: {text[:120]}")
        elif net.routing:
            self.error(number, f"connection or property after the routing of a net: {text[:120]}")
        if ended:
            tokens = tokens[:-1]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    self.error(number, f"cannot read connection: {text[:120]}")
                net.pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_PROPERTIES:
                if tokens[index + 1] == "USE" and index + 2 < len(tokens):
                    net.use = tokens[index + 2]
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                self.error(number, f"cannot read NETS line: {text[:120]}")
        return None if ended else net


def kind_of(master):
    return CELL_SUFFIX.sub("", master)


# the cut layer of each via and the two metal layers that it joins
def via_table(layouts):
    vias = {}
    for layout in layouts:
        for text in layout.via_lines:
            tokens = text.split()
            name = tokens[1]
            layers = []
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                layers = tokens[at + 1:at + 4]
            else:
                for index, token in enumerate(tokens[:-1]):
                    if token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                        layers.append(tokens[index + 1])
            cuts = sorted({layer for layer in layers if CUT.match(layer)})
            metals = sorted({layer for layer in layers if METAL.match(layer)})
            if len(cuts) != 1 or len(metals) != 2 or set(layers) - set(cuts) - set(metals):
                raise DefError(f"{layout.path}: cannot tell the cut layer of via {name} from {sorted(set(layers))}")
            entry = (cuts[0], tuple(metals))
            if vias.setdefault(name, entry) != entry:
                raise DefError(f"via {name} has a different cut layer in the two DEFs")

    # every via and layer of the routing must be known, changed or not
    for layout in layouts:
        for name in layout.via_names - NOT_VIAS:
            via_layers(name, vias)
        for layer in layout.route_layers:
            check_metal(layer)
    return vias


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    for pattern in VIA_NAME:
        found = pattern.match(name)
        if found:
            low, high = sorted(int(level) for level in found.groups())
            if high == low + 1:
                return f"V{low}", (f"M{low}", f"M{high}")
    raise DefError(f"cannot tell the cut layer of via {name}")


def check_metal(layer):
    if not METAL.match(layer):
        raise DefError(f"routing on layer {layer}, which is neither M1..M9 nor a via")
    return layer


# the shapes of one routing statement: wire segments, patches and vias, each in a form that does not depend on
# the order or direction in which the router wrote them
def statement_shapes(text, vias):
    tokens = text.split()
    index = 2 if tokens[0] == "+" else 1
    layer = check_metal(tokens[index])
    index += 1
    style = []
    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            style.append("TAPER")
            index += 1
        else:
            style.append(f"{tokens[index]} {tokens[index + 1]}")
            index += 2
    style = " ".join(style)
    last = None
    mask = ""
    shapes = []
    while index < len(tokens):
        token = tokens[index]
        if token == "MASK":
            mask = tokens[index + 1]
            index += 2
            continue
        if last is None and token != "(":
            raise DefError(f"routing does not start with a point: {text[:120]}")
        if token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                index += 1
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if last is None and "*" in values:
                raise DefError(f"routing starts with a relative point: {text[:120]}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y, int(values[2]) if len(values) > 2 else -1)
            if last is not None and not virtual:
                shapes.append(("wire", layer, style, mask, min(last, point), max(last, point)))
            last = point
            index = close + 1
        elif token == "RECT":
            box = tuple(int(value) for value in tokens[index + 2:index + 6])
            shapes.append(("patch", layer, style, mask, last[:2], box))
            index += 7
        else:
            cut, metals = via_layers(token, vias)
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
                index += 1
            shapes.append(("via", cut, token, mask, last[:2], orient, metals))
            if layer not in metals:
                raise DefError(f"via {token} on layer {layer}")
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
        mask = ""
    return shapes


def net_shapes(net, vias):
    shapes = Counter()
    if net is not None:
        for text in net.routing:
            shapes.update(statement_shapes(text, vias))
    return shapes


def spare_cells(layout):
    spares = {}
    ties = {}
    for name, master in layout.masters.items():
        if not name.startswith("spare_"):
            continue
        if TIE_CELL.match(name):
            if not kind_of(master).startswith("TIE"):
                raise DefError(f"{layout.path}: tie cell {name} is a {master}")
            ties[name] = master
        elif SPARE_CELL.match(name):
            spares[name] = kind_of(master)
        else:
            raise DefError(f"{layout.path}: {name} is named as a spare but is neither spare_SITE_MASTER_N "
                           "nor spare_SITE_tie_N")
    return spares, ties


def spare_pins(layout, names):
    pins = {name: {} for name in names}
    for net_name, net in layout.nets.items():
        if net.use in ("POWER", "GROUND"):
            continue
        for cell, pin in net.pins:
            if cell in pins:
                pins[cell][pin] = net_name
    return pins


def spare_summary(base, eco):
    spares, ties = spare_cells(base)
    if not spares:
        raise DefError(f"{base.path}: no spare cells (spare_SITE_MASTER_N) in the base")
    base_pins = spare_pins(base, spares)
    eco_pins = spare_pins(eco, spares)
    missing = sorted(name for name in spares if name not in eco.masters)
    if missing:
        raise DefError(f"{eco.path}: {len(missing)} spares of the base are gone, {missing[0]} first")

    # the inputs of a kind are the pins that the base ties low, and a spare with a clock pin is a flop
    inputs = {}
    flops = set()
    for name, kind in spares.items():
        tied = {pin for pin, net in base_pins[name].items() if TIE_NET.match(net)}
        inputs.setdefault(kind, set()).update(tied)
        if "CLK" in base_pins[name]:
            flops.add(name)
    for kind, pins in inputs.items():
        if not pins:
            raise DefError(f"{base.path}: no spare {kind} has a tied input, so its inputs are unknown")

    def is_free(name, pins):
        kind = spares[name]
        if any(not TIE_NET.match(pins.get(pin, "")) for pin in inputs[kind]):
            return False
        return name in flops or all(pin in inputs[kind] for pin in pins)

    rows = {}
    used = []
    taken_before = 0
    for name, kind in spares.items():
        row = rows.setdefault(kind, [0, 0])
        row[0] += 1
        if not is_free(name, base_pins[name]):
            taken_before += 1
        if not is_free(name, eco_pins[name]):
            row[1] += 1
            used.append(name)
    total_cells = sum(1 for master in base.masters.values()
                      if not kind_of(master).startswith(NOT_COUNTED) and kind_of(master) not in MACROS)
    return {
        "rows": [(kind, count, taken, count - taken) for kind, (count, taken) in sorted(rows.items())],
        "spares": len(spares),
        "ties": len(ties),
        "used": sorted(used),
        "taken_before": taken_before,
        "cells": total_cells,
    }


def route_summary(base, eco, vias):
    new = sorted(set(eco.nets) - set(base.nets))
    removed = sorted(set(base.nets) - set(eco.nets))
    changed = []
    repinned = 0
    layers = {}
    patches = 0
    for name in sorted(set(base.nets) | set(eco.nets)):
        before = base.nets.get(name)
        after = eco.nets.get(name)
        if before is not None and after is not None:
            if sorted(before.pins) != sorted(after.pins):
                repinned += 1
            if before.routing == after.routing:
                continue
        old = net_shapes(before, vias)
        fresh = net_shapes(after, vias)
        if old == fresh and before is not None and after is not None:
            continue
        if before is not None and after is not None:
            changed.append(name)
        for shapes, side in ((old - fresh, 0), (fresh - old, 1)):
            for shape, count in shapes.items():
                entry = layers.setdefault(shape[1], [0, 0, 0])
                entry[side] += count
                if shape[0] == "patch":
                    patches += count
                if shape[0] == "via":
                    for metal in shape[6]:
                        layers.setdefault(metal, [0, 0, 0])[2] += count
    if not (new or removed or changed):
        raise DefError("no net differs in routing between the two DEFs")
    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    return {
        "new": new,
        "removed": removed,
        "changed": changed,
        "repinned": repinned,
        "layers": [(layer, *layers[layer]) for layer in order],
        "patches": patches,
    }


def text_summary(base_lines, eco_lines):
    if base_lines == eco_lines:
        return True, 0
    before = Counter(base_lines)
    after = Counter(eco_lines)
    return False, sum((before - after).values()) + sum((after - before).values())


def percent(part, whole):
    return f"{100.0 * part / whole:.2f} %" if whole else "n/a"


def write_text(args, spares, routes, sections):
    lines = [f"base  {args.base}", f"eco   {args.eco}", ""]
    if spares:
        lines.append(f"{'spare kind':<12} {'base':>6} {'used':>6} {'left':>6}")
        for kind, count, used, left in spares["rows"]:
            lines.append(f"{kind:<12} {count:>6} {used:>6} {left:>6}")
        used = len(spares["used"])
        lines.append(f"{'spares':<12} {spares['spares']:>6} {used:>6} {spares['spares'] - used:>6}")
        lines.append(f"{'tie cells':<12} {spares['ties']:>6}")
        lines.append(f"{'total':<12} {spares['spares'] + spares['ties']:>6}")
        lines.append(f"spares are {percent(spares['spares'], spares['cells'])} of the base's {spares['cells']} cells "
                     f"without fill, decap, taps and macros ({percent(spares['spares'] + spares['ties'], spares['cells'])}"
                     " with the tie cells)")
        if spares["taken_before"]:
            lines.append(f"note: {spares['taken_before']} spares are already wired in the base")
        lines.append("")
    lines.append(f"nets rerouted {len(routes['new']) + len(routes['removed']) + len(routes['changed'])}: "
                 f"new {len(routes['new'])}, removed {len(routes['removed'])}, changed {len(routes['changed'])}")
    lines.append(f"nets whose connections changed {routes['repinned']}")
    lines.append("")
    lines.append(f"{'layer':<6} {'differing':>9} {'base only':>9} {'eco only':>9} {'via ends':>9}")
    for layer, only_base, only_eco, landings in routes["layers"]:
        ends = landings if layer.startswith("M") else "-"
        lines.append(f"{layer:<6} {only_base + only_eco:>9} {only_base:>9} {only_eco:>9} {ends:>9}")
    lines.append(f"masks touched: {' '.join(layer for layer, *_ in routes['layers'])}")
    lines.append(f"metal counts are wire segments and patches ({routes['patches']} patches), via counts are vias, "
                 "and via ends are differing vias landing on that metal")
    lines.append("")
    for label, (same, count) in sections.items():
        lines.append(f"{label} identical: {'yes' if same else 'no'} ({count} differing lines)")
    if args.list:
        lines.append("")
        if spares:
            lines.extend(f"used {name}" for name in spares["used"])
        for key in ("new", "removed", "changed"):
            lines.extend(f"{key} {name}" for name in routes[key])
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def write_rst(path, spares, routes, sections):
    tables = []
    if spares:
        rows = [list(row) for row in spares["rows"]]
        used = len(spares["used"])
        rows.append(["all spares", spares["spares"], used, spares["spares"] - used])
        rows.append(["tie cells", spares["ties"], "", ""])
        rows.append(["total", spares["spares"] + spares["ties"], "", ""])
        rows.append([f"share of {spares['cells']} cells", percent(spares["spares"], spares["cells"]), "", ""])
        tables.append(rst_table(["Spare kind", "Base", "Used", "Left"], rows))
    tables.append(rst_table(
        ["Nets rerouted", "New", "Removed", "Changed"],
        [[len(routes["new"]) + len(routes["removed"]) + len(routes["changed"]), len(routes["new"]),
          len(routes["removed"]), len(routes["changed"])]]))
    rows = [[layer, only_base + only_eco, only_base, only_eco, landings if layer.startswith("M") else "-"]
            for layer, only_base, only_eco, landings in routes["layers"]]
    tables.append(rst_table(["Mask", "Differing", "Base only", "ECO only", "Via ends"], rows))
    tables.append(rst_table(["Section", "Identical", "Differing lines"],
                            [[label, "yes" if same else "no", count] for label, (same, count) in sections.items()]))
    Path(path).write_text("\n".join(tables))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout of the same level")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables as RST")
    parser.add_argument("--no-spares", action="store_true", help="leave out the spare cells, for layouts without them")
    parser.add_argument("--list", action="store_true", help="name the spares used and the nets rerouted")
    args = parser.parse_args()
    try:
        base = Layout(args.base)
        eco = Layout(args.eco)
        if base.path.resolve() == eco.path.resolve():
            raise DefError("the base and the ECO DEF are the same file")
        vias = via_table((base, eco))
        spares = None
        if not args.no_spares:
            spares = spare_summary(base, eco)
            if not spares["used"]:
                raise DefError("the ECO uses no spare cell")
        routes = route_summary(base, eco, vias)
    except DefError as error:
        sys.exit(f"eco_changes: {error}")
    sections = {
        "components": text_summary(base.component_lines, eco.component_lines),
        "special nets": text_summary(base.special_lines, eco.special_lines),
    }
    sys.stdout.write(write_text(args, spares, routes, sections))
    if args.rst:
        write_rst(args.rst, spares, routes, sections)


if __name__ == "__main__":
    main()
