#!/usr/bin/env python3
"""Count the distinct die windows that sign-off drc runs have checked, and their judged markers.

Each drc run leaves one GDS a window in its drc folder, cut with a margin around the window. The via
shapes of a cut are small, so their extent gives the window, whose centre falls in one square of the
die's grid of windows. The markers that count are those the run judged (drc_violations in its
report); the rules that stock blocks break are in violations.txt too and are not findings.
"""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
VIA_LAYERS = [21] + [10 * n + 5 for n in range(2, 10)]


def die_box(def_path):
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    box = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    return box


def window_square(path, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            extent += top.dbbox_per_layer(index)
    if extent.empty():
        raise SystemExit(f"FAIL {path}: no via shapes to place the window by")
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    lines = math.ceil((die[3] - die[1]) / WINDOW_UM)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines
    centre = extent.center()
    return int((centre.x - die[0]) // width), int((centre.y - die[1]) // height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the die's DEF")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
    args = parser.parse_args()

    die = die_box(args.def_path)
    total = math.ceil((die[2] - die[0]) / WINDOW_UM) * math.ceil((die[3] - die[1]) / WINDOW_UM)
    seen, status = set(), 0
    for run in args.runs:
        folder = Path(run) / "drc"
        files = sorted(folder.glob("window*.gds"))
        report = Path(run) / "report.json"
        if not files or not report.is_file():
            print(f"FAIL {run}: no windows or no report.json")
            status = 1
            continue
        check = json.loads(report.read_text())["checks"].get("drc")
        if check is None or "drc_violations" not in check.get("figures", {}):
            print(f"FAIL {run}: the report has no drc check or no drc_violations figure")
            status = 1
            continue
        squares = {window_square(path, die) for path in files}
        judged = check["figures"]["drc_violations"]["value"]
        new = squares - seen
        seen |= squares
        print(f"{run}: drc {check['status']}, {len(files)} windows, {len(squares)} distinct, "
              f"{len(new)} not checked before, {judged} judged markers")
        if len(squares) != len(files):
            print(f"FAIL {run}: two windows fell in one square")
            status = 1
        if check["status"] != "pass" or judged:
            status = 1
            for item in check.get("items", []):
                if item["status"] != "pass":
                    print(f"  {item['name']}: {item['text']}")
    print(f"distinct windows checked: {len(seen)} of {total}")
    return status


if __name__ == "__main__":
    sys.exit(main())
