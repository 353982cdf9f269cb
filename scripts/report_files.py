# ----------------------------------------------------------------------------
# report_files.py : shared reading and writing for the layout reports
# ----------------------------------------------------------------------------
import csv
import os
import sys


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, title, path):
        self.title = title
        self.path = path
        self.lines = []
        self.failures = []

    def line(self, label, text):
        self.lines.append(f"{label:<13} {text}")

    def item(self, text):
        self.lines.append(f"  {text}")

    def fail(self, text):
        self.failures.append(text)

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        writer = os.path.relpath(os.path.abspath(sys.argv[0]))
        text = [self.title, f"{'result':<13} {verdict}", f"{'written by':<13} {writer}"] + self.lines
        text += [f"{'failure':<13} {failure}" for failure in self.failures]
        os.makedirs(os.path.dirname(self.path) or ".", exist_ok=True)
        with open(self.path + ".new", "w") as stream:
            stream.write("\n".join(text) + "\n")
        os.replace(self.path + ".new", self.path)
        print("\n".join(text))
        return 1 if self.failures else 0


def conclude(report, judge, *arguments):
    """Runs judge(report, ...) and exits with the verdict. An input that can't
    be read, or a crash, is a failure and never a pass."""
    if os.path.exists(report.path):
        os.remove(report.path)
    try:
        judge(report, *arguments)
    except Unreadable as error:
        report.fail(f"cannot be read: {error}")
    except Exception as error:
        report.fail(f"stopped: {type(error).__name__}: {error}")
    sys.exit(report.finish())


# ============================================================================
# Clock arrivals
# ============================================================================
REGISTER_FIELDS = ["clock", "level", "register", "early_ps", "late_ps", "role"]
PAIR_FIELDS     = ["launch_clock", "launch", "capture_clock", "capture"]


def read_table(path, fields):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != fields:
            raise Unreadable(f"{path} has the header {header}, not {fields}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(fields):
                raise Unreadable(f"{path} line {number} is not parsed: {row}")
            rows.append(dict(zip(fields, row)))
    return rows


def read_arrivals(base):
    """Registers and crossing pairs of one corner, as clock_arrivals.tcl wrote them."""
    if os.path.exists(base + ".error"):
        with open(base + ".error") as stream:
            raise Unreadable(stream.read().strip())
    registers = read_table(base + ".registers.tsv", REGISTER_FIELDS)
    for row in registers:
        try:
            row["early_ps"] = float(row["early_ps"])
            row["late_ps"] = float(row["late_ps"])
        except ValueError:
            raise Unreadable(f"{base}.registers.tsv has no arrival for {row['register']}")
        row["role"] = set() if row["role"] == "-" else set(row["role"].split(","))
    if not registers:
        raise Unreadable(f"{base}.registers.tsv lists no register")
    pairs = read_table(base + ".pairs.tsv", PAIR_FIELDS)
    return registers, pairs


def corner_arguments(parser):
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=BASE",
                        help="arrival tables of each corner, as written by clock_arrivals.tcl")
    parser.add_argument("--report", required=True)


def corners(arguments):
    found = []
    for entry in arguments.arrivals:
        corner, separator, base = entry.partition("=")
        if not separator:
            raise SystemExit(f"--arrivals takes CORNER=BASE, not {entry}")
        found.append((corner, base))
    return found
