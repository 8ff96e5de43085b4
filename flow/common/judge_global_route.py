import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--wns-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--reserve-edges", type=int, default=4)
    args = parser.parse_args()

    failures = []
    with open(args.log) as log:
        text = log.read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", text, re.MULTILINE)
    overflows = [int(value) for value in totals]
    # detailed routing starts from the last global route: the first route's table, or the last incremental route
    # after the repairs, which reports a GRT-9010 line only while gcell edges stay over capacity
    if not overflows:
        failures.append(f"no overflow table in {args.log}")
    else:
        incremental = [match.end() for match in re.finditer(r"^global_route -end_incremental", text, re.MULTILINE)]
        if incremental:
            last = text[incremental[-1]:]
            following = re.search(r"^global_route ", last, re.MULTILINE)
            last = last[:following.start()] if following else last
            over = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(;[^\n]*)?", last)
            # a few edges into the reserve that M2 and M3 keep for pin access, with tracks still free, are left to
            # the detailed router, which must then end without a violation
            if over and ("all have free tracks" not in (over.group(3) or "") or int(over.group(1)) > args.reserve_edges):
                failures.append(f"the last incremental global route leaves {over.group(1)} gcell edges "
                                f"{over.group(2)} tracks over")
            elif over:
                print(f"the last incremental global route leaves {over.group(1)} gcell edges {over.group(2)} tracks into "
                      f"the pin-access reserve, every one with free tracks")
            elif overflows[-1] > 0:
                print(f"the first global route ended with {overflows[-1]} overflow, which the incremental routes after "
                      f"repair cleared")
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
    print(f"global route accepted: no edge short of tracks, setup and hold above {args.wns_floor} and {args.hold_floor} ps")


if __name__ == "__main__":
    main()
