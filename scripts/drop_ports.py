#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires, for a comparison without them."""

import re
import sys


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    with open(path) as handle:
        text = handle.read()
    names = "|".join(re.escape(port) for port in ports)
    start = text.index("module ")
    end = text.index(");", start)
    header = re.sub(r"\s*\b(" + names + r")\b\s*,?", "", text[start:end]).rstrip().rstrip(",")
    body = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?(?:" + names + r")\s*;)", r"wire\1", text[end:])
    with open(path, "w") as handle:
        handle.write(text[:start] + header + body)


if __name__ == "__main__":
    main()
