#!/usr/bin/env python3
# ============================================================================
#  worst_paths.py  Worst setup and hold endpoints of a sign-off run
# ============================================================================

import argparse
import os
import re
import sys
from dataclasses import dataclass

MODES = ("func", "shift")

# check, limit, corner, report, endpoints, row kinds
CHECKS = (
    ("setup", "max", "SS", "setup.rpt", 10, ("setup", "output setup")),
    ("hold", "min", "FF", "hold.rpt", 5, ("hold", "output hold")),
)

COUNTER = re.compile(r"^u_control\.\w+_count\b")
EDGES = ("^", "v")
NUMBER_WORDS = {5: "five", 10: "ten"}


class ReadError(Exception):
    pass


@dataclass
class Point:
    name: str
    kind: str
    unit: str
    clock: str
    arrival: float


@dataclass
class Path:
    start: str
    end: str
    limit: str
    slack: float
    delay: float
    cell: float
    net: float


# ----------------------------------------------------------------------------
#  Timing data
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{where}: '{text}' is not a number")


class TimingData:
    def __init__(self, path):
        self.path = path
        self.sinks = {}
        self.macros = set()
        self.gates = set()
        self.ports = set()
        self.delays = {}
        self.slacks = {"max": {}, "min": {}}
        self.lowest = {}
        self.worst = {}
        self.read()

    def read(self):
        complete = False
        with open(self.path) as source:
            for line_number, line in enumerate(source, 1):
                where = f"{self.path}:{line_number}"
                if not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                complete = False
                if kind == "slack":
                    self.read_slack(fields, where)
                elif kind == "sink":
                    if len(fields) != 4:
                        raise ReadError(f"{where}: a sink row needs 4 fields, not {len(fields)}")
                    instance = fields[2].rpartition("/")[0]
                    self.sinks[instance] = (fields[1], number(fields[3], where))
                elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                    self.read_delay(fields, where)
                elif kind == "macro_pin":
                    if len(fields) != 2 or "/" not in fields[1]:
                        raise ReadError(f"{where}: cannot read the macro pin row")
                    self.macros.add(fields[1].rpartition("/")[0])
                elif kind == "port":
                    if len(fields) < 3:
                        raise ReadError(f"{where}: cannot read the port row")
                    self.ports.add(fields[1])
                # Clock gates, by their ASAP7 cell name
                elif kind == "cell" and len(fields) > 1 and fields[1].startswith("ICG"):
                    number(fields[2], where)
                    self.gates.update(fields[3:])
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in ("max", "min"):
                        raise ReadError(f"{where}: cannot read the worst slack row")
                    self.worst[fields[1]] = number(fields[2], where)
                elif kind == "end":
                    complete = True
        if not complete:
            raise ReadError(f"{self.path}: the closing 'end' row is missing, so the file is cut short")

        # Rows against the worst slack
        for limit in ("max", "min"):
            if limit not in self.worst:
                raise ReadError(f"{self.path}: no 'worst {limit}' row")
            if limit not in self.lowest:
                raise ReadError(f"{self.path}: no slack row of the {limit} checks")
            if abs(self.lowest[limit] - self.worst[limit]) > 1e-6:
                raise ReadError(f"{self.path}: lowest {limit} slack of the rows {self.lowest[limit]:.6f} ns "
                                f"differs from the worst row {self.worst[limit]:.6f} ns")
        if not self.sinks:
            raise ReadError(f"{self.path}: no sink rows")

    def read_slack(self, fields, where):
        if len(fields) != 7:
            raise ReadError(f"{where}: a slack row needs 7 fields, not {len(fields)}")
        _, limit, check, _, value, end, start = fields
        if limit not in ("max", "min") or not end or not start:
            raise ReadError(f"{where}: cannot read the slack row")
        slack = number(value, where)
        self.lowest[limit] = min(slack, self.lowest.get(limit, slack))
        worst = self.slacks[limit].get(end)
        if worst is None or slack < worst[0]:
            self.slacks[limit][end] = (slack, start, check)

    def read_delay(self, fields, where):
        clock = reference = None
        limits = []
        ports = []
        for field in fields[3:]:
            if field.startswith("clocks:"):
                clock = field.partition(":")[2]
            elif field.startswith("pins:"):
                reference = field.partition(":")[2]
            elif field.startswith("ports:"):
                ports.append(field.partition(":")[2])
            elif field in ("-max", "-min"):
                limits.append(field[1:])
        number(fields[2], where)
        if not ports:
            raise ReadError(f"{where}: a port delay row names no port")
        for port in ports:
            for limit in limits or ["max", "min"]:
                self.delays.setdefault((port, limit), []).append((clock, reference))

    def endpoints(self, limit, kinds):
        rows = [(slack, end, start) for end, (slack, start, check) in self.slacks[limit].items()
                if check in kinds]
        return sorted(rows)

    def locate(self, name, limit):
        if "/" not in name:
            if name not in self.ports:
                raise ReadError(f"{self.path}: {name} is neither a pin nor a port of the design")
            clock = arrival = None
            references = set(self.delays.get((name, limit), []))
            if len(references) == 1:
                clock, reference = references.pop()
                if reference and reference.rpartition("/")[0] in self.sinks:
                    arrival = self.sinks[reference.rpartition("/")[0]][1]
            return Point(name, "port", None, clock, arrival)

        instance = name.rpartition("/")[0]
        unit = instance.split(".")[0] if "." in instance else "the top level"
        if instance in self.sinks:
            clock, arrival = self.sinks[instance]
            return Point(name, "register", unit, clock, arrival)
        if instance in self.macros:
            return Point(name, "memory", unit, None, None)
        if instance in self.gates:
            return Point(name, "clock gate", unit, None, None)
        raise ReadError(f"{self.path}: no sink row for the clock pin of {instance}")


# ----------------------------------------------------------------------------
#  Path reports
# ----------------------------------------------------------------------------

def split_line(line):
    tokens = line.split()
    numbers = []
    for index, token in enumerate(tokens):
        try:
            numbers.append(float(token))
        except ValueError:
            return numbers, tokens[index:]
    return numbers, []


def read_report(path):
    with open(path) as source:
        text = source.read()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if not blocks[0].strip():
        blocks = blocks[1:]
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise ReadError(f"{path}: no path in the report")
    return [read_path(path, block) for block in blocks]


def read_path(path, block):
    lines = block.splitlines()
    start = lines[0].split()[1]
    where = f"{path}, path from {start}"
    limit = header = None
    for line in lines:
        if line.startswith("Path Type: "):
            limit = line.split()[2]
        if "Delay" in line.split() and "Time" in line.split():
            header = line
    if limit not in ("max", "min") or header is None:
        raise ReadError(f"{where}: no path type or column header, so the path is cut short")
    split_known = "Fanout" in header.split()

    # Data arrival section
    body = lines[lines.index(header) + 2:]
    launch = None
    data = []
    arrival = None
    for line in body:
        numbers, words = split_line(line)
        if words[:3] == ["data", "arrival", "time"]:
            arrival = numbers[-1] if numbers else None
            break
        if not numbers or not words:
            raise ReadError(f"{where}: cannot read '{line.strip()}'")
        description = words[1:] if words[0] in EDGES else words
        if launch is None:
            from_port = description[:3] == ["input", "external", "delay"]
            from_pin = description[:1] and description[0].startswith(start + "/")
            if from_port or from_pin:
                launch = numbers[-1]
            continue
        data.append((numbers, description))
    if arrival is None or launch is None or not data:
        raise ReadError(f"{where}: no launch point or data arrival time, so the path is cut short")

    slack = None
    for line in lines:
        numbers, words = split_line(line)
        if words[:1] == ["slack"] and numbers:
            slack = numbers[-1]
    if slack is None:
        raise ReadError(f"{where}: no slack line, so the path is cut short")

    # Cell and net delay
    # A report that lists driver pins only folds each wire into the cell after
    # it, so the split is kept only where every cell's input pin is listed.
    split = split_known and all(len(numbers) in (3, 5) for numbers, _ in data)
    after_net = True
    for numbers, _ in data:
        if len(numbers) == 5 and not after_net:
            split = False
        after_net = len(numbers) == 3
    cell = net = None
    if split:
        cell = sum(numbers[-2] for numbers, _ in data if len(numbers) == 5)
        net = sum(numbers[-2] for numbers, _ in data if len(numbers) == 3)
    delay = arrival - launch
    if abs(sum(numbers[-2] for numbers, _ in data) - delay) > 0.0001 + 0.00005 * len(data):
        raise ReadError(f"{where}: the delays of the path do not add up to its data arrival time")
    return Path(start, data[-1][1][0], limit, slack, delay, cell, net)


def find_path(paths, start, end, limit, slack):
    instance = start.rpartition("/")[0] or start
    for path in paths:
        if path.start == instance and path.end == end and path.limit == limit and abs(path.slack - slack) < 0.0001:
            return path
    return None


# ----------------------------------------------------------------------------
#  Path classes
# ----------------------------------------------------------------------------

# First rule that matches names the class
def path_class(start, end):
    if start.clock and end.clock and start.clock != end.clock:
        return f"crossing from {start.clock} to {end.clock}"
    if end.name.endswith("/SI"):
        return "scan chain"
    if start.kind == "port" and end.kind == "port":
        return "port to port"
    if start.kind == "port":
        return f"input port into {end.unit}"
    if end.kind == "port":
        return f"output port from {start.unit}"
    if start.kind == "memory" and end.kind == "memory":
        return f"memory to memory in {end.unit}"
    if start.kind == "memory":
        return f"memory read into {end.unit}"
    if end.kind == "memory":
        return f"memory write from {start.unit}"
    if end.kind == "clock gate":
        return f"clock gate enable in {end.unit}"
    if COUNTER.match(end.name):
        return "control counters"
    if start.unit == end.unit:
        return f"register to register in {start.unit}"
    return f"register from {start.unit} to {end.unit}"


# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------

def picoseconds(value, signed=False):
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


def arrival_text(point):
    return picoseconds(point.arrival) if point.arrival is not None else point.kind


def table(header, rows, right):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if column in right else text.ljust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def heading(text, mark):
    return [text, mark * len(text), ""]


def summarize(folder):
    name = os.path.basename(os.path.normpath(folder))
    if not os.path.isdir(folder):
        raise ReadError(f"{folder}: no such sign-off output folder")
    out = heading(f"Worst endpoints of {name}", "-")
    out += [f"The figures are read from ``{folder}``, with times in picoseconds. A clock arrival",
            "is that of the register clock pin in the timing data, without the derates of the path",
            "reports. A port has the arrival of the register that its delay refers to. A memory or",
            "clock gate has no arrival there and is named instead. Skew is the capture arrival less",
            "the launch arrival. The data path runs from the launch clock pin, or from the end of the",
            "input delay, to the endpoint.",
            ""]

    for mode in MODES:
        for check, limit, corner, report, count, kinds in CHECKS:
            directory = os.path.join(folder, "timing", mode, corner)
            if not os.path.isdir(directory):
                raise ReadError(f"{directory}: mode {mode} at corner {corner} is missing")
            for file_name in ("sta.tsv", report):
                if not os.path.isfile(os.path.join(directory, file_name)):
                    raise ReadError(f"{directory}: {file_name} is missing")
            data = TimingData(os.path.join(directory, "sta.tsv"))
            paths = read_report(os.path.join(directory, report))

            endpoints = data.endpoints(limit, kinds)
            if len(endpoints) < count:
                raise ReadError(f"{data.path}: {len(endpoints)} {check} endpoints, {count} needed")

            # Rows by class
            groups = {}
            for slack, end_name, start_name in endpoints[:count]:
                start = data.locate(start_name, limit)
                end = data.locate(end_name, limit)
                skew = "-"
                if start.arrival is not None and end.arrival is not None:
                    skew = picoseconds(end.arrival - start.arrival, signed=True)
                row = [f"``{start_name}``", f"``{end_name}``", picoseconds(slack, signed=True),
                       arrival_text(start), arrival_text(end), skew]
                path = find_path(paths, start_name, end_name, limit, slack)
                groups.setdefault(path_class(start, end), []).append((row, path))

            # Cell and net columns only where a report gives them
            found = [path for rows in groups.values() for _, path in rows if path]
            split = any(path.cell is not None for path in found)
            header = ["Startpoint", "Endpoint", "Slack", "Launch", "Capture", "Skew", "Data path"]
            if split:
                header += ["Cell", "Net"]

            words = NUMBER_WORDS.get(count, str(count))
            out += heading(f"Mode {mode}, {check} at {corner}", "~")
            out += [f"The {words} worst {check} endpoints of mode {mode} at {corner} are listed below by class.",
                    f"A data path that {report} does not hold in full is marked as not in the report."]
            if found and not split:
                out += [f"The paths in {report} list driver pins only, so each cell delay includes the",
                        "wire before it, and the split into cell and net delay is not in the report."]
            elif any(path.cell is None for path in found):
                out += ["A dash under cell and net marks a path whose cell input pins the report does not",
                        "list, so that its split into cell and net delay is not in the report."]
            if any(name.startswith("crossing") for name in groups):
                out += ["A crossing is bounded by a maximum delay that ignores clock latency, so its",
                        "skew does not enter the slack."]
            out += [""]

            for name, rows in groups.items():
                lines = []
                for row, path in rows:
                    if path is None:
                        row = row + ["not in report"] + (["-", "-"] if split else [])
                    elif split and path.cell is None:
                        row = row + [picoseconds(path.delay), "-", "-"]
                    elif split:
                        row = row + [picoseconds(path.delay), picoseconds(path.cell), picoseconds(path.net)]
                    else:
                        row = row + [picoseconds(path.delay)]
                    lines.append(row)
                out += [f".. rubric:: {name[0].upper()}{name[1:]}", ""]
                out += table(header, lines, right=range(2, len(header)))
                out += [""]
    return out


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst setup and hold endpoints of sign-off runs.")
    parser.add_argument("folders", nargs="+", help="sign-off output folders")
    parser.add_argument("--out", help="file for the reStructuredText, instead of standard output")
    arguments = parser.parse_args()

    try:
        lines = []
        for folder in arguments.folders:
            lines += summarize(folder)
    except (ReadError, OSError) as error:
        # A stale summary must not outlive a failed read
        if arguments.out and os.path.exists(arguments.out):
            os.remove(arguments.out)
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
