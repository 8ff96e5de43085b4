import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--wns-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    args = parser.parse_args()

    failures = []
    with open(args.log) as log:
        text = log.read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", text, re.MULTILINE)
    overflows = [int(value) for value in totals]
    if not overflows:
        failures.append(f"no overflow table in {args.log}")
    elif overflows[-1] > 0:
        failures.append(f"global routing ends with {overflows[-1]} overflow")

    with open(args.timing) as report:
        timing = report.read()
    for kind, floor in (("wns slow", args.wns_floor), ("hold fast", args.hold_floor)):
        found = re.search(rf"^{kind} (-?[\d.]+) ps", timing, re.MULTILINE)
        if not found:
            failures.append(f"no '{kind}' line in {args.timing}")
        elif float(found.group(1)) < floor:
            failures.append(f"{kind} {found.group(1)} ps is below {floor} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"global route accepted: no overflow, setup and hold above {args.wns_floor} and {args.hold_floor} ps")


if __name__ == "__main__":
    main()
