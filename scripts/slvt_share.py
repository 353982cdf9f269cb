#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells in each level
# ----------------------------------------------------------------------------
import argparse
from collections import Counter

from layout_files import Def, cell_kind, read_macros, vt_of
from report_files import Report, Unreadable, conclude

LIMIT_PCT = 32.0
NAMES     = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# Cells are the level's own standard cells: no tap, fill, decap, SRAM or lane.
def judge(report, arguments):
    report.line("limit", f"{LIMIT_PCT:.0f} % of each level's standard cells, taps, fill and macros left out")
    macros = read_macros(arguments.lef)
    for entry in arguments.level:
        level, separator, path = entry.partition("=")
        if not separator:
            raise Unreadable(f"--level takes NAME=DEF, not {entry}")
        layout = Def(path)
        counts = Counter()
        for name, master, _ in layout.components:
            if cell_kind(master, macros) != "cell":
                continue
            vt = vt_of(master)
            if vt is None:
                raise Unreadable(f"{path}: the threshold of {name} ({master}) is not known")
            counts[vt] += 1
        total = sum(counts.values())
        if not total:
            raise Unreadable(f"{path} holds no standard cell")
        share = 100.0 * counts["SL"] / total
        mix = ", ".join(f"{NAMES[vt]} {counts[vt]}" for vt in ("R", "L", "SL"))
        report.line(level, f"{share:5.1f} % SLVT of {total} cells ({mix}), from {path}")
        if share > LIMIT_PCT:
            report.fail(f"{level}: {share:.1f} % SLVT over {LIMIT_PCT:.0f} %")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level.")
    parser.add_argument("--level", nargs="+", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("SLVT share per level", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
