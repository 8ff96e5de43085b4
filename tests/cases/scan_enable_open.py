#!/usr/bin/env python3
"""Copy a simulation netlist with the scan enable of one flop, halfway along a chain, tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", required=True, help="stage list written by the chain trace")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.stages) as handle:
        flops = [line.split(maxsplit=2)[2].strip() for line in handle if line.split()[0] == str(args.chain)]
    if not flops:
        sys.exit(f"no chain {args.chain} in {args.stages}")
    flop = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f" {flop} ")
    end = text.find(";", start)
    if start < 0:
        sys.exit(f"no instance {flop} in {args.netlist}")
    statement, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{flop} has {count} SE pins")

    with open(args.out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"chain {args.chain}: SE of {flop}, stage {len(flops) // 2} of {len(flops)}, tied low")


if __name__ == "__main__":
    main()
