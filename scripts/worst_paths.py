#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of sign-off runs and flat timing, with an RST record."""
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

TOP_STAGES = 5
EXCERPT_LINES = 25
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
UNITS = {"ps": 1.0, "ns": 1000.0}
ELISION = "    ..."

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
DASHES = re.compile(r"^-{20,}$")
COLUMNS = {"Fanout", "Cap", "Slew", "Delay", "Time", "Description"}
PIN = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^()]+)\)$")
EDGE = re.compile(r"^clock (?P<clock>\S+) \((?:rise|fall) edge\)$")
NETWORK = re.compile(r"^clock network delay \((?:propagated|ideal)\)$")
LABELS = [re.compile(pattern) for pattern in (
    EDGE.pattern,
    NETWORK.pattern,
    r"^clock source latency$",
    r"^(?:input|output) external delay$",
    r"^clock uncertainty$",
    r"^clock reconvergence pessimism$",
    r"^library (?:setup|hold|recovery|removal) time$",
    r"^clock gating (?:setup|hold) time$",
    r"^(?:max|min)_delay$",
    r"^time (?:borrowed from endpoint|given to startpoint)$",
    r"^data (?:arrival|required) time$",
    r"^slack \((?:MET|VIOLATED)\)$",
)]

# a flat timing log names the files it read among its other lines
LIBERTY_NAME = re.compile(r"(\S+\.lib(?:\.gz)?)(?=\s|$)")
SPEF_CORNER = re.compile(r"(?:^|[/\s])(SS|FF|TT)\.spef(?=\s|$)")
LIBERTY_CORNER = re.compile(r"_(SS|FF|TT)_")
TIME_UNIT = re.compile(r'time_unit\s*:\s*"?(\d+)\s*(ps|ns)')
COMMAND_UNIT = re.compile(r"set_cmd_units\b[^\n]*-time\s+(ps|ns)\b")
FIGURE = re.compile(r"^FIGURE flat_(setup|hold)_slack_ps (-?\d+(?:\.\d+)?)$")


class ReportError(Exception):
    pass


class Row:
    """One line of a path's table: a pin or a label, with its numbers in the report's time unit."""

    def __init__(self, index, numbers, edge, description):
        self.index = index
        self.edge = edge
        self.fanout = self.cap = self.slew = self.delay = None
        self.pin = self.cell = None
        self.label = None
        self.time = float(numbers[-1])
        self.digits = len(numbers[-1].partition(".")[2])
        pin = PIN.match(description)
        if any(label.match(description) for label in LABELS):
            self.label = description
            if len(numbers) not in (1, 2):
                raise ValueError("a label with neither one nor two numbers")
            if len(numbers) == 2:
                self.delay = float(numbers[0])
        elif pin and edge:
            self.pin, self.cell = pin["pin"], pin["cell"]
            if len(numbers) == 5:
                if not numbers[0].isdigit():
                    raise ValueError("a fanout that is not a count")
                self.fanout = int(numbers[0])
                self.cap = numbers[1]
                self.slew = float(numbers[2])
                self.delay = float(numbers[3])
            elif len(numbers) == 3:
                self.slew = float(numbers[0])
                self.delay = float(numbers[1])
            elif len(numbers) == 2:
                self.delay = float(numbers[0])
            elif len(numbers) != 1:
                raise ValueError("a pin with four numbers")
        else:
            raise ValueError("neither a pin nor a known label")

    @property
    def kind(self):
        if self.label:
            return "external"
        if self.cell in ("in", "out"):
            return "port"
        return "cell" if self.fanout is not None else "wire"

    def name(self):
        return self.label or f"{self.pin} ({self.cell})"


class TimingPath:
    def __init__(self, source, first_line):
        self.source = source
        self.first_line = first_line
        self.lines = []
        self.header = {}
        self.header_lines = []
        self.last_key = None
        self.columns = None
        self.rows = []
        self.arrival_at = None
        self.required_at = None
        self.slack_row = None
        self.summary = []

    def where(self, index):
        return f"{self.source}:{self.first_line + index}"

    def launch_rows(self):
        return self.rows[:self.arrival_at]

    def capture_rows(self):
        return self.rows[self.arrival_at + 1:self.required_at]

    def analyse(self):
        launch = self.launch_rows()
        start = self.header["Startpoint"]
        external = [row for row in launch if row.label and row.label.endswith("external delay")]
        if external:
            data_from = launch.index(external[0])
            before = [row for row in launch[:data_from] if row.pin]
            self.launch_pin = before[-1] if before else None
        else:
            owned = [row for row in launch if row.pin and row.pin.startswith(start + "/")]
            if not owned:
                raise ReportError(f"{self.where(0)}: no pin of the startpoint {start} and no input delay, "
                                  "so the data path cannot be told from the clock path")
            self.launch_pin = owned[0]
            data_from = launch.index(owned[0]) + 1
        self.stages = [row for row in launch[data_from:] if row.delay is not None]
        for row in self.stages:
            if row.label is None and row.slew is None:
                raise ReportError(f"{self.where(row.index)}: a pin of the data path without its slew")
        if not self.stages or self.stages[-1].pin is None:
            raise ReportError(f"{self.where(0)}: the data path has no endpoint pin")
        self.launch_network = self.network(launch[:data_from], self.launch_pin)

        capture = self.capture_rows()
        capture_pins = [row for row in capture if row.pin]
        self.capture_pin = capture_pins[-1] if capture_pins else None
        self.capture_network = self.network(capture, self.capture_pin)

        self.slack = self.slack_row.time
        self.met = self.slack_row.label.endswith("(MET)")
        required = [row for row in self.summary if row.label == "data required time"]
        arrival = [row for row in self.summary if row.label == "data arrival time"]
        if len(required) != 1 or len(arrival) != 1:
            raise ReportError(f"{self.where(self.slack_row.index)}: the slack is not given as required less arrival")
        # the arrival is printed negated for both checks, and a hold slack is arrival less required
        margin = required[0].time + arrival[0].time
        if self.header["Path Type"] == "min":
            margin = -margin
        if abs(margin - self.slack) > 2 * 10 ** -self.slack_row.digits:
            raise ReportError(f"{self.where(self.slack_row.index)}: slack {self.slack} does not follow from "
                              f"required {required[0].time} and arrival {-arrival[0].time}")

    def network(self, rows, pin):
        for row in rows:
            if row.label and NETWORK.match(row.label):
                return row.delay
        edges = [row for row in rows if row.label and EDGE.match(row.label)]
        if not edges or pin is None:
            return None
        origin = edges[0].time
        for row in rows:
            if row.label == "clock source latency":
                origin += row.delay
        return pin.time - origin


def split_line(text):
    fields = text.split()
    numbers = []
    while fields and NUMBER.fullmatch(fields[0]):
        numbers.append(fields.pop(0))
    edge = fields.pop(0) if fields and fields[0] in ("^", "v") else None
    return numbers, edge, " ".join(fields)


def read_paths(path, label):
    """Every path report in a file, with the lines that come before the first one."""
    lines = path.read_text(errors="replace").splitlines()
    paths = []
    chatter = []
    current = None
    state = None
    for number, text in enumerate(lines, start=1):
        if current is None:
            if text.startswith("Startpoint: "):
                current = TimingPath(label, number)
                state = "header"
            else:
                if not paths:
                    chatter.append(text)
                continue
        elif text.startswith("Startpoint: "):
            raise ReportError(f"{label}:{number}: a new path starts before the slack of the path at line "
                              f"{current.first_line}")
        index = len(current.lines)
        current.lines.append(text)
        stripped = text.strip()

        if state == "header":
            key, _, value = text.partition(": ")
            if key in ("Startpoint", "Endpoint", "Path Group", "Path Type", "Corner", "Scene") and value:
                note = value.rpartition(" (")
                if key in ("Startpoint", "Endpoint") and value.endswith(")") and note[0]:
                    current.header[key], current.header[key + " note"] = note[0], "(" + note[2]
                else:
                    current.header[key] = value
                current.header_lines.append((key, index))
                current.last_key = key
            elif text.startswith(" ") and stripped.startswith("(") and stripped.endswith(")") \
                    and current.header_lines and current.last_key in ("Startpoint", "Endpoint"):
                current.header[current.last_key + " note"] = stripped
                current.header_lines.append((current.last_key, index))
            elif not stripped:
                pass
            elif set(stripped.split()) <= COLUMNS and {"Delay", "Time", "Description"} <= set(stripped.split()):
                current.columns = index
            elif DASHES.match(stripped) and current.columns is not None:
                for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
                    if key not in current.header:
                        raise ReportError(f"{label}:{current.first_line}: the path has no {key} line")
                state = "body"
            else:
                raise ReportError(f"{label}:{number}: cannot read this line of a path header: {text.strip()!r}")
            continue

        if not stripped or DASHES.match(stripped):
            continue
        numbers, edge, description = split_line(text)
        if not numbers:
            raise ReportError(f"{label}:{number}: cannot read this line of a path report: {stripped!r}")
        try:
            row = Row(index, numbers, edge, description)
        except ValueError as error:
            raise ReportError(f"{label}:{number}: cannot read this line of a path report ({error}): {stripped!r}")
        if state == "summary":
            current.summary.append(row)
            if row.label and row.label.startswith("slack"):
                current.slack_row = row
                paths.append(current)
                current = None
            continue
        current.rows.append(row)
        if row.label == "data arrival time" and current.arrival_at is None:
            current.arrival_at = len(current.rows) - 1
        elif row.label == "data required time" and current.arrival_at is not None:
            current.required_at = len(current.rows) - 1
            state = "summary"
        elif row.label and row.label.startswith("slack"):
            raise ReportError(f"{label}:{number}: a slack before the data required time")
    if current is not None:
        raise ReportError(f"{label}:{current.first_line}: the path report is cut off before its slack line")
    if not paths:
        raise ReportError(f"{label}: no path report found")
    return paths, chatter


def liberty_unit(name):
    path = Path(name)
    if not path.is_file():
        raise ReportError(f"cannot read the Liberty file {name} for the time unit")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        for number, text in enumerate(handle):
            match = TIME_UNIT.search(text)
            if match:
                return int(match[1]) * UNITS[match[2]]
            if number > 2000:
                break
    raise ReportError(f"no time_unit in the first lines of {name}")


class Extract:
    """The worst path of one check of one configuration."""

    def __init__(self, configuration, check, corner, report, build, unit, paths):
        self.configuration = configuration
        self.check = check
        self.corner = corner
        self.report = report
        self.relative = relative(report, build)
        self.unit = unit
        self.paths = paths
        self.worst = min(paths, key=lambda path: path.slack)
        self.number = paths.index(self.worst) + 1
        self.places = max(0, self.worst.slack_row.digits - round(math.log10(unit)))

    def ps(self, value):
        if value is None:
            return "none"
        return f"{value * self.unit:.{self.places}f} ps"

    def skew(self):
        path = self.worst
        if path.launch_network is None or path.capture_network is None or self.arrival_in_delay():
            return None
        return path.capture_network - path.launch_network

    def arrival_in_delay(self):
        # an input delay given as a number, with no reference pin, already holds the launch clock's arrival
        path = self.worst
        return path.launch_pin is None and any(row.kind == "external" for row in path.stages)

    def skew_text(self):
        path = self.worst
        skew = self.skew()
        if skew is not None:
            return f"{self.ps(skew)}, capture {self.ps(path.capture_network)} less launch {self.ps(path.launch_network)}"
        if self.arrival_in_delay():
            return (f"none, the input delay holds the launch clock's arrival as a number "
                    f"(capture {self.ps(path.capture_network)})")
        return "none, the path has no clock network on " + (
            "either side" if path.launch_network is None and path.capture_network is None else "one side")

    def largest(self, count):
        carrying = [row for row in self.worst.stages if row.delay > 0]
        return sorted(carrying, key=lambda row: -row.delay)[:count]

    def groups(self):
        worst = {}
        for path in self.paths:
            group = path.header["Path Group"]
            if group not in worst or path.slack < worst[group]:
                worst[group] = path.slack
        return worst

    def excerpt(self, count, limit):
        path = self.worst
        keep = {index for key, index in path.header_lines if key in ("Startpoint", "Endpoint")}
        keep.add(path.columns)
        keep.add(path.columns + 1)

        launch = path.launch_rows()
        for row in launch:
            if row.label and not (row.label == "clock source latency" or EDGE.match(row.label)):
                keep.add(row.index)
        if path.launch_pin is not None:
            keep.add(path.launch_pin.index)
        for row in path.stages:
            keep.add(row.index)
        arrival = path.rows[path.arrival_at]
        keep.add(arrival.index)
        if not path.lines[arrival.index + 1].strip():
            keep.add(arrival.index + 1)
        for row in path.capture_rows():
            if row.label and row.label != "clock source latency":
                keep.add(row.index)
        if path.capture_pin is not None:
            keep.add(path.capture_pin.index)
        keep.add(path.rows[path.required_at].index)
        keep.add(path.slack_row.index)

        # past the limit, stages between the first and the last give way, the smallest first and the three
        # largest never
        largest = self.largest(count)
        top = {row.index for row in largest}
        first = next(row for row in path.stages if row.pin)
        spare = [row for row in path.stages[:-1] if row.index not in top and row is not first and row.pin]
        spare.sort(key=lambda row: row.delay)
        spare += [row for row in reversed(largest[3:]) if row.pin and row is not first and row is not path.stages[-1]]
        while len(render(path.lines, keep)) > limit and spare:
            keep.discard(spare.pop(0).index)
        return render(path.lines, keep)


def render(lines, keep):
    """The kept lines in order, with a run of two or more lines left out shown as one elision."""
    shown = []
    run = []
    for index, text in enumerate(lines):
        if index in keep:
            shown.extend([ELISION] if len(run) > 1 else run)
            shown.append(text)
            run = []
        elif text.strip():
            run.append(text)
    return shown


def relative(path, build):
    text = os.path.relpath(path, build)
    return str(path) if text.startswith("..") else text


def signoff_checks(run, build):
    extracts = []
    for check, corner, kind in CHECKS:
        report = run / "timing" / "func" / corner / f"{check}.rpt"
        if not report.is_file():
            raise ReportError(f"no {check} report at {report}")
        script = report.with_name("sta.tcl")
        if not script.is_file():
            raise ReportError(f"no sta.tcl beside {report} to give its time unit")
        match = COMMAND_UNIT.search(script.read_text(errors="replace"))
        if not match:
            raise ReportError(f"{script} does not set the time unit of its reports")
        paths, _ = read_paths(report, relative(report, build))
        extracts.append(finish(run.name, check, corner, kind, report, build, UNITS[match[1]], paths))
    return extracts


def flat_checks(folder, build):
    extracts = []
    for check, corner, kind in CHECKS:
        log = folder / f"{check}.log"
        if not log.is_file():
            raise ReportError(f"no {check} log at {log}")
        paths, chatter = read_paths(log, relative(log, build))
        libraries = [match[1] for text in chatter for match in LIBERTY_NAME.finditer(text)]
        if not libraries:
            raise ReportError(f"{log} names no Liberty file before its first path")
        found = {match[1] for name in libraries for match in LIBERTY_CORNER.finditer(Path(name).name)}
        found |= {match[1] for text in chatter for match in SPEF_CORNER.finditer(text)}
        if found != {corner}:
            seen = ", ".join(sorted(found)) or "no corner"
            raise ReportError(f"{log} was timed at {seen}, {corner} expected for {check}")
        unit = liberty_unit(libraries[0])
        extract = finish(relative(folder, build), check, corner, kind, log, build, unit, paths)
        for text in log.read_text(errors="replace").splitlines():
            figure = FIGURE.match(text)
            if figure and figure[1] == check:
                stated = float(figure[2])
                if abs(stated - extract.worst.slack * unit) > 0.06 + unit * 10 ** -extract.worst.slack_row.digits:
                    raise ReportError(f"{log}: the worst path found has slack {extract.ps(extract.worst.slack)}, "
                                      f"the log's own figure is {stated} ps")
        extracts.append(extract)
    return extracts


def finish(configuration, check, corner, kind, report, build, unit, paths):
    for path in paths:
        named = (path.header.get("Corner") or path.header.get("Scene") or "").upper()
        if named in ("SS", "FF", "TT") and named != corner:
            raise ReportError(f"{path.where(0)}: a path at corner {named}, {corner} expected")
        if path.header["Path Type"] != kind:
            raise ReportError(f"{path.where(0)}: path type {path.header['Path Type']}, {kind} expected for {check}")
        path.analyse()
    return Extract(configuration, check, corner, report, build, unit, paths)


def text_record(extract, count, limit):
    path = extract.worst
    header = path.header
    out = [f"{extract.configuration} {extract.check} at {extract.corner}",
           f"  report       {extract.relative}, path {extract.number} of {len(extract.paths)} "
           f"(group {header['Path Group']}, line {path.first_line})",
           "  groups       " + ", ".join(f"{group} {extract.ps(slack)}" for group, slack in extract.groups().items()),
           f"  startpoint   {header['Startpoint']} {header.get('Startpoint note', '')}".rstrip(),
           f"  endpoint     {header['Endpoint']} {header.get('Endpoint note', '')}".rstrip(),
           f"  slack        {extract.ps(path.slack)} ({'MET' if path.met else 'VIOLATED'})"]
    for side, pin, delay in (("launch", path.launch_pin, path.launch_network),
                             ("capture", path.capture_pin, path.capture_network)):
        place = f"at {pin.pin}" if pin is not None else "with no clock pin in the path"
        out.append(f"  {side + ' clock network delay':<28} {extract.ps(delay)} {place}")
    out.append(f"  {'clock skew':<28} {extract.skew_text()}")

    ranks = {row.index: rank for rank, row in enumerate(extract.largest(count), start=1)}
    out.append("  stages (times in ps, largest ranked)")
    out.append(f"    {'rank':>4} {'fanout':>6} {'cap':>8} {'slew':>8} {'delay':>8} {'time':>9}  {'kind':<10} "
               "description")
    for row in path.stages:
        rank = ranks.get(row.index, "")
        fanout = row.fanout if row.fanout is not None else ""
        slew = f"{row.slew * extract.unit:.{extract.places}f}" if row.slew is not None else ""
        out.append(f"    {rank:>4} {fanout:>6} {row.cap or '':>8} {slew:>8} "
                   f"{row.delay * extract.unit:>8.{extract.places}f} {row.time * extract.unit:>9.{extract.places}f}"
                   f"  {row.kind:<10} {row.edge or ' '} {row.name()}")
    out.append(f"  the {count} largest stage delays")
    for rank, row in enumerate(extract.largest(count), start=1):
        out.append(f"    {rank}  {extract.ps(row.delay):>10}  {row.kind:<10} {row.name()}")
    excerpt = extract.excerpt(count, limit)
    last = path.first_line + len(path.lines) - 1
    out.append(f"  excerpt of {extract.relative}, lines {path.first_line}-{last}")
    out.extend("    " + line if line else "" for line in excerpt)
    return "\n".join(out)


def rst_literal(text):
    return f"``{text}``"


def rst_record(extract, count, limit):
    path = extract.worst
    header = path.header
    out = [f"Worst {extract.check} path of {rst_literal(extract.configuration)} at {extract.corner}, "
           f"path {extract.number} of {len(extract.paths)} (group {header['Path Group']}) "
           f"in {rst_literal(extract.relative)}:",
           "",
           ".. list-table::",
           "   :widths: 22 78",
           ""]

    def item(name, value):
        out.append(f"   * - {name}")
        lines = value if isinstance(value, list) else [value]
        out.append(f"     - {lines[0]}")
        out.extend(f"       {line}" for line in lines[1:])

    item("Startpoint", f"{rst_literal(header['Startpoint'])} {header.get('Startpoint note', '')}".rstrip())
    item("Endpoint", f"{rst_literal(header['Endpoint'])} {header.get('Endpoint note', '')}".rstrip())
    item("Slack", f"{extract.ps(path.slack)} ({'met' if path.met else 'violated'})")
    item("Clock skew", extract.skew_text())
    stages = []
    for row in extract.largest(count):
        name = row.label if row.label else f"{rst_literal(row.pin)} ({row.cell})"
        stages.append(f"* {name}, {extract.ps(row.delay)}")
    item("Largest stages", stages)
    out.extend(["", ".. code-block:: text", ""])
    out.extend("   " + line if line else "" for line in extract.excerpt(count, limit))
    out.append("")
    return "\n".join(out)


RST_PREAMBLE = """\
Input pins are not listed in these reports, so the delay of a cell stage includes the wire into the cell.
The clock skew is the capture clock network delay less the launch one, and the excerpts leave out the clock trees.
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", default=[], metavar="RUN",
                        help="a sign-off run folder, such as build/signoff/flc_top")
    parser.add_argument("--flat", action="append", default=[], metavar="FOLDER",
                        help="a flat timing folder with setup.log and hold.log")
    parser.add_argument("--build", default="build", help="the build folder that report names are given from")
    parser.add_argument("--top", type=int, default=TOP_STAGES, help="how many of the largest stages to list")
    parser.add_argument("--excerpt-lines", type=int, default=EXCERPT_LINES)
    parser.add_argument("--rst", help="write the RST fragment here")
    args = parser.parse_args()
    if not args.signoff and not args.flat:
        parser.error("give at least one --signoff or --flat folder")

    extracts = []
    failures = []
    for kind, folders in ((signoff_checks, args.signoff), (flat_checks, args.flat)):
        for folder in folders:
            try:
                extracts.extend(kind(Path(folder), args.build))
            except ReportError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        return 1

    print("\n\n".join(text_record(extract, args.top, args.excerpt_lines) for extract in extracts))
    if args.rst:
        records = [rst_record(extract, args.top, args.excerpt_lines) for extract in extracts]
        Path(args.rst).write_text(RST_PREAMBLE + "\n" + "\n".join(records))
    return 0


if __name__ == "__main__":
    sys.exit(main())
