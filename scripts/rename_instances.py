#!/usr/bin/env python3
"""Give instances of a structural Verilog netlist the names of a map, for a proof that pairs registers by name."""
import argparse
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("map", help="lines of OLD NEW")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    renames = {}
    for number, line in enumerate(open(args.map), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"FAIL {args.map}:{number}: expected OLD NEW")
        renames[fields[0]] = fields[1]
    if not renames:
        sys.exit(f"FAIL {args.map} names no instance")

    text = open(args.netlist).read()
    existing = set(re.findall(r"^\s*\S+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    for old, new in renames.items():
        if verilog_name(new).strip() in existing:
            sys.exit(f"FAIL {new} already names an instance")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(verilog_name(old).strip()) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + verilog_name(new) + m.group(2), text)
        if count != 1:
            sys.exit(f"FAIL {old} is the name of {count} instances, not one")
    open(args.output, "w").write(text)
    print(f"{len(renames)} instances renamed")


if __name__ == "__main__":
    main()
