#!/usr/bin/env python3
# ============================================================================
#  check_open_faults.py  Judges the fault runs against the pending list
# ============================================================================

# An item whose fault shows passes only while signoff/pending lists its key,
# and an item whose runs pass fails while its key is still listed. A run
# whose log shows another failure, no verdict, a time-out or a simulator
# exit other than 0 fails its item whatever the list says.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cob_model as model
import gen_cases
from check_route import read_pending

LEVELS = (16, 8)

HEADER    = re.compile(r"^test (\S+): ")
VERDICT   = re.compile(r"^BENCH (PASS|FAIL)\b")
WINDOW    = re.compile(r"^rate window (\d+): ([0-9.]+) cycles per order over orders (\d+) to (\d+),")
SLOW      = re.compile(r"^ERROR at [0-9.]+ ns, cycle \d+: rate window (\d+): ([0-9.]+) cycles per order, above 2\.0$")
REPORT    = re.compile(r"^ERROR at [0-9.]+ ns, cycle \d+: report word (\d+) \(order (\d+)\): "
                       r"expected ([0-9a-f]{32}) \(.*\), received ([0-9a-f]{32}) \(.*\)$")
BOOK      = re.compile(r"^ERROR at [0-9.]+ ns, cycle \d+: top-of-book word (\d+): "
                       r"expected ([0-9a-f]{16}) \(.*\), received ([0-9a-f]{16}) \(.*\)$")
BOOK_MORE = re.compile(r"^ERROR at [0-9.]+ ns, cycle \d+: top-of-book word ([0-9a-f]{16}) \(.*\) "
                       r"with no word expected: \d+ words of (\d+) accepted orders all received$")

KINDS = {model.FILL: "FILL", model.ACK_REST: "ACK_REST", model.ACK_DONE: "ACK_DONE",
         model.ACK_CANCEL: "ACK_CANCEL", model.REJECT: "REJECT"}


class Broken(Exception):
    """The run or its log cannot be judged."""


# ----------------------------------------------------------------------------
#  Words
# ----------------------------------------------------------------------------

def report_text(word):
    fields = model.report_fields(word)
    kind = KINDS.get(fields["kind"], "kind %d" % fields["kind"])
    side = "ask" if fields["side"] else "bid"
    if fields["kind"] == model.REJECT:
        return "%s %d sig %d %s %d handle %d" % (kind, fields["reason"], fields["signature"], side,
                                                fields["price"], fields["handle"])
    return "%s sig %d %s %d qty %d handle %d" % (kind, fields["signature"], side, fields["price"],
                                               fields["quantity"], fields["handle"])


def book_text(word):
    fields = model.tob_fields(word)
    side = "ask" if fields["side"] else "bid"
    if fields["empty"]:
        return "sig %d %s empty" % (fields["signature"], side)
    return "sig %d best %s %d aggregate %d" % (fields["signature"], side, fields["price"],
                                               fields["quantity"])


# ----------------------------------------------------------------------------
#  Case files and logs
# ----------------------------------------------------------------------------

def read_words(path):
    if not path.exists():
        raise Broken("%s is missing" % path)
    return [int(line, 16) for line in path.read_text().split()]


class Case:
    """Expected words of each order, and the orders between core resets."""

    def __init__(self, folder, name):
        stem = Path(folder) / name
        counts = read_words(stem.with_suffix(".idx"))
        self.reports = read_words(stem.with_suffix(".rpt"))
        self.report_base = [0]
        self.book_base = [0]
        for count in counts:
            self.report_base.append(self.report_base[-1] + (count >> 16))
            self.book_base.append(self.book_base[-1] + (count & 0xFFFF))
        self.segments = [[]]
        order = 0
        for command in read_words(stem.with_suffix(".stim")):
            op = command >> 280
            if op == gen_cases.ORDER:
                self.segments[-1].append(order)
                order += 1
            elif op == gen_cases.CORE_RESET:
                self.segments.append([])
        self.segments = [segment for segment in self.segments if segment]
        if order != len(counts):
            raise Broken("%s: %d orders in the stimulus, %d index lines" % (stem, order, len(counts)))

    def last_report(self, order):
        return self.reports[self.report_base[order + 1] - 1]

    def order_of_book(self, index):
        for order in range(len(self.book_base) - 1):
            if self.book_base[order] <= index < self.book_base[order + 1]:
                return order
        raise Broken("top-of-book word %d belongs to no order" % index)


class Log:

    def __init__(self, folder, name, levels):
        path = Path(folder) / ("%s.%d.log" % (name, levels))
        status = path.with_suffix(".status")
        if not path.exists() or not status.exists():
            raise Broken("no log or exit status of %s at LEVELS %d in %s" % (name, levels, folder))
        text = status.read_text().strip()
        if not text.isdigit():
            raise Broken("exit status '%s' of %s is not a number" % (text, status))
        self.status = int(text)
        if self.status == 124:
            raise Broken("the run timed out, see %s" % path)
        if self.status:
            raise Broken("the simulator ended with exit %d, see %s" % (self.status, path))
        self.lines = path.read_text(errors="replace").splitlines()
        header = next((HEADER.match(line) for line in self.lines if HEADER.match(line)), None)
        if header is None or header.group(1) != name:
            raise Broken("%s does not start the run %s" % (path, name))
        verdict = VERDICT.match(self.lines[-1]) if self.lines else None
        if verdict is None:
            raise Broken("%s ends without the bench's verdict" % path)
        self.passed = verdict.group(1) == "PASS"
        self.verdict = self.lines[-1]
        self.errors = [line for line in self.lines if line.startswith("ERROR")]
        for line in self.errors:
            if "watchdog" in line:
                raise Broken("watchdog in %s: %s" % (path, line))
        if self.passed != (not self.errors):
            raise Broken("%s: verdict '%s' with %d errors" % (path, self.verdict, len(self.errors)))


# ----------------------------------------------------------------------------
#  Late cancel
# ----------------------------------------------------------------------------

# Every case holds two cancels that the specification rejects with reason
# 10: the late cancel, then a cancel of the new order with another tag.
def judge_late_cancel(log, case):
    labels = gen_cases.LATE_CANCEL_CASES
    if len(case.segments) != len(labels):
        raise Broken("%d cases between resets, %d labels" % (len(case.segments), len(labels)))
    cancels = []
    for segment in case.segments:
        found = [order for order in segment
                 if model.report_fields(case.last_report(order))["kind"] == model.REJECT
                 and model.report_fields(case.last_report(order))["reason"] == model.TAG_MISMATCH]
        if len(found) != 2:
            raise Broken("a case holds %d rejects of reason 10, not 2" % len(found))
        cancels.append(found)

    seen = {}
    books = {}

    def case_of(order):
        for number, segment in enumerate(case.segments):
            if order in segment:
                return number
        raise Broken("order %d lies in no case" % order)

    for line in log.errors:
        report = REPORT.match(line)
        book = BOOK.match(line)
        extra = BOOK_MORE.match(line)
        if report:
            order = int(report.group(2))
            number = case_of(order)
            if order not in cancels[number]:
                raise Broken("unexpected error: %s" % line)
            seen[order] = int(report.group(4), 16)
        elif book or extra:
            if book:
                order, word = case.order_of_book(int(book.group(1))), book.group(3)
            else:
                order, word = int(extra.group(2)) - 1, extra.group(1)
            number = case_of(order)
            if order < cancels[number][0]:
                raise Broken("unexpected error: %s" % line)
            books.setdefault(number, []).append(int(word, 16))
        else:
            raise Broken("unexpected error: %s" % line)

    lines = []
    for number, (late, probe) in enumerate(cancels):
        lines.append("case %d, new order %s:" % (number + 1, labels[number]))
        for order, text in ((late, "late cancel"), (probe, "new order's handle, other tag")):
            expected = report_text(case.last_report(order))
            if order in seen:
                lines.append("  %-30s expected %s, seen %s" % (text, expected, report_text(seen[order])))
            else:
                lines.append("  %-30s %s, as expected" % (text, expected))
        for word in books.get(number, []):
            lines.append("  %-30s %s, none expected" % ("top-of-book", book_text(word)))
    return bool(seen or books), lines


# ----------------------------------------------------------------------------
#  Rate windows
# ----------------------------------------------------------------------------

def judge_rate(log, name):
    labels = gen_cases.fault_windows(name)
    rates = {}
    slow = set()
    for line in log.lines:
        window = WINDOW.match(line)
        if window:
            rates[int(window.group(1))] = float(window.group(2))
    for line in log.errors:
        match = SLOW.match(line)
        if not match:
            raise Broken("unexpected error: %s" % line)
        slow.add(int(match.group(1)))
    if sorted(rates) != list(range(1, len(labels) + 1)):
        raise Broken("%d rate windows in the log, %d in the run" % (len(rates), len(labels)))
    for number, rate in rates.items():
        if (rate > 2.0 and number not in slow) or (number in slow and rate < 2.0):
            raise Broken("window %d reads %.3f, and the bench's verdict disagrees" % (number, rate))

    worst = max(rates, key=rates.get)
    lines = ["window %2d, %-40s %.3f%s" % (number, labels[number - 1] + ":", rates[number],
                                           "  above 2.0" if number in slow else "")
             for number in sorted(rates)]
    lines.append("worst: window %d (%s), %.3f cycles per order" % (worst, labels[worst - 1], rates[worst]))
    return bool(slow), lines


ITEMS = (
    ("late_cancel",  "fault_late_cancel",  judge_late_cancel),
    ("rate_appends", "fault_rate_appends", lambda log, case: judge_rate(log, "fault_rate_appends")),
    ("rate_cancels", "fault_rate_cancels", lambda log, case: judge_rate(log, "fault_rate_cancels")),
)


# ----------------------------------------------------------------------------
#  Verdicts
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of the runs' logs and exit status files")
    parser.add_argument("--cases", action="append", required=True, metavar="LEVELS=FOLDER",
                        help="case folder of each row length")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folders = dict(entry.split("=", 1) for entry in args.cases)
    if sorted(folders) != sorted(str(levels) for levels in LEVELS):
        sys.exit("FAIL open-faults: case folders for LEVELS %s are needed" % " and ".join(map(str, LEVELS)))
    if not Path(args.pending).exists():
        sys.exit("FAIL open-faults: no pending list %s" % args.pending)
    pending = read_pending(Path(args.pending))

    counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}
    for item, name, judge in ITEMS:
        key = "open-faults." + item
        broken = []
        failed = False
        for levels in LEVELS:
            try:
                log = Log(args.logs, name, levels)
                case = Case(folders[str(levels)], name)
                shown, lines = judge(log, case)
            except (Broken, OSError, ValueError) as error:
                broken.append("LEVELS %d: %s" % (levels, error))
                print("%s, LEVELS %d (%s): cannot be judged, %s" % (key, levels, name, error))
                continue
            failed |= shown
            print("%s, LEVELS %d (%s): %s" % (key, levels, name, log.verdict))
            for line in lines:
                print("    " + line)

        if broken:
            verdict = "FAIL"
            text = "; ".join(broken)
        elif failed and key in pending:
            verdict = "OPEN"
            text = "fault shown and listed in %s" % args.pending
        elif failed:
            verdict = "FAIL"
            text = "fault shown, not listed in %s" % args.pending
        elif key in pending:
            verdict = "FAIL"
            text = "both runs pass, so its row must leave %s" % args.pending
        else:
            verdict = "PASS"
            text = "both runs pass"
        counts[verdict] += 1
        print("%s %s: %s" % (verdict, key, text))

    print("open-faults: %d passed, %d open, %d failed" % (counts["PASS"], counts["OPEN"], counts["FAIL"]))
    sys.exit(1 if counts["FAIL"] else 0)


if __name__ == "__main__":
    main()
