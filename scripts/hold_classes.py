#!/usr/bin/env python3
"""Sum the hold chains of routed levels by the class of the endpoints that they protect."""

import argparse
import collections
import csv
import os
import statistics
import sys

RUNS = [(corner, mode) for corner in ("ff", "ss") for mode in ("func", "shift")]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e5 else None


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL no timing table {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL empty timing table {path}")
    for row in rows:
        if None in row.values() or len(row) != 8:
            sys.exit(f"FAIL unparsed line in {path}: {row}")
    return {row["sink"]: row for row in rows}


def quantile(values, fraction):
    if not values:
        return float("nan")
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def summarize(name, folder):
    tables = {}
    for corner, mode in RUNS:
        for parasitics in ("spef", "grt"):
            tables[corner, mode, parasitics] = load(os.path.join(folder, f"{corner}.{mode}.{parasitics}.tsv"))
    extracted = tables["ff", "func", "spef"]
    chains = collections.defaultdict(list)
    sizes = {}
    for row in extracted.values():
        chains[row["chain"]].append(row)
        sizes[row["chain"]] = int(row["chain_buffers"])

    # a chain belongs to the class of its tightest endpoint
    owner = {}
    for chain, rows in chains.items():
        tightest = min(rows, key=lambda row: number(row["slack"]) if number(row["slack"]) is not None else 1e9)
        owner[chain] = tightest["class"]
    buffers = collections.Counter()
    for chain, cls in owner.items():
        buffers[cls] += sizes[chain]

    lines = []
    total = sum(sizes.values())
    lines.append(f"{name}: {total} hold buffers in {len(chains)} chains")
    header = ("class", "buffers", "endpoints", "binding run", "worst", "median", "without", "below 0", "below 5",
              "est-ext p5", "est-ext med")
    lines.append("\t".join(header))
    for cls, count in buffers.most_common():
        sinks = [sink for sink, row in extracted.items() if row["class"] == cls]
        binding = collections.Counter()
        for sink in sinks:
            slacks = [(number(tables[corner, mode, "spef"][sink]["slack"]), f"{mode} {corner.upper()}")
                      for corner, mode in RUNS if sink in tables[corner, mode, "spef"]]
            slacks = [entry for entry in slacks if entry[0] is not None]
            if slacks:
                binding[min(slacks)[1]] += 1
        slack = [number(extracted[sink]["slack"]) for sink in sinks]
        slack = [value for value in slack if value is not None]
        without = [number(extracted[sink]["slack"]) - number(extracted[sink]["chain_delay"]) for sink in sinks
                   if number(extracted[sink]["slack"]) is not None and number(extracted[sink]["chain_delay"]) is not None]
        estimate = tables["ff", "func", "grt"]
        gap = [number(estimate[sink]["slack"]) - number(extracted[sink]["slack"]) for sink in sinks
               if sink in estimate and number(estimate[sink]["slack"]) is not None
               and number(extracted[sink]["slack"]) is not None]
        lines.append("\t".join(str(field) for field in (
            cls, count, len(sinks), ", ".join(f"{run} {n}" for run, n in binding.most_common(2)),
            f"{min(slack):.1f}" if slack else "-", f"{statistics.median(slack):.1f}" if slack else "-",
            f"{statistics.median(without):.1f}" if without else "-", sum(value < 0 for value in without),
            sum(value < 5 for value in without), f"{quantile(gap, 0.95):.1f}", f"{quantile(gap, 0.5):.1f}")))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of one level's timing tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    for entry in args.level:
        name, _, folder = entry.partition("=")
        lines += summarize(name, folder) + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
