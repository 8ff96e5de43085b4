#!/usr/bin/env python3
"""Standard-cell power of the power-save window against full load, for the whole block.

Reads power/instances.tsv of four power runs of the sign-off command: the slice and the top, each over
the workload's load window and its idle window. Macros (the SRAMs and, at the top, the slices) are left
out of every sum; the slice's standard cells are counted eight times from its own runs.
"""
import argparse
import csv
import sys
from pathlib import Path

LIMIT = 0.15
SLICES = 8
MACROS = ("fakeram_", "flc_slice")


def standard_cell_watts(folder):
    table = Path(folder) / "power" / "instances.tsv"
    if not table.is_file():
        raise SystemExit(f"FAIL no power table at {table}")
    total = 0.0
    rows = 0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            if row["cell"].startswith(MACROS):
                continue
            total += float(row["total_w"])
    if rows == 0:
        raise SystemExit(f"FAIL the power table at {table} is empty")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-load", required=True)
    parser.add_argument("--slice-idle", required=True)
    parser.add_argument("--top-load", required=True)
    parser.add_argument("--top-idle", required=True)
    args = parser.parse_args()

    slice_load = standard_cell_watts(args.slice_load)
    slice_idle = standard_cell_watts(args.slice_idle)
    top_load = standard_cell_watts(args.top_load)
    top_idle = standard_cell_watts(args.top_idle)
    load = top_load + SLICES * slice_load
    idle = top_idle + SLICES * slice_idle
    if load <= 0.0:
        print(f"FAIL full-load standard-cell power is {load * 1e3:.3f} mW")
        return 1

    ratio = idle / load
    print(f"slice standard cells: load {slice_load * 1e3:.3f} mW, idle {slice_idle * 1e3:.3f} mW")
    print(f"top standard cells:   load {top_load * 1e3:.3f} mW, idle {top_idle * 1e3:.3f} mW")
    print(f"block standard cells: load {load * 1e3:.3f} mW, idle {idle * 1e3:.3f} mW")
    print(f"FIGURE idle_power_ratio {ratio:.4f}")
    if ratio > LIMIT:
        print(f"FAIL idle power is {ratio:.1%} of full load, over {LIMIT:.0%}")
        return 1
    print(f"PASS idle power is {ratio:.1%} of full load, within {LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
