#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_insertion.py : latest clock arrival of each domain
# ----------------------------------------------------------------------------
import argparse

from report_files import Report, Unreadable, conclude, corner_arguments, corners, read_arrivals
from spare_report import count_spare_flops, expected_spare_flops, spare_flop_arguments

TIGHT_PS = 595.0
LOOSE_PS = 714.0
DIVIDED  = ["clk_div2", "clk_div4"]


# clk_lane and every divided-clock register on a crossing or a lane
# boundary are held to the tight limit, other divided-clock registers to the
# loose one.
def sink_groups(registers):
    groups = [("clk_lane", TIGHT_PS, [row for row in registers if row["clock"] == "clk_lane"])]
    for clock in DIVIDED:
        rows = [row for row in registers if row["clock"] == clock]
        groups.append((f"{clock} crossing or boundary", TIGHT_PS, [row for row in rows if row["role"]]))
        groups.append((f"{clock} other", LOOSE_PS, [row for row in rows if not row["role"]]))
    return groups


def judge(report, arguments):
    report.line("limit", f"{TIGHT_PS:.0f} ps for clk_lane and crossing or boundary sinks, {LOOSE_PS:.0f} ps for other divided-clock sinks")
    spares = expected_spare_flops(arguments)
    for corner, base in corners(arguments):
        registers, _ = read_arrivals(base)
        report.line("input", f"{corner}: {base}.registers.tsv")
        count_spare_flops(report, corner, registers, spares)
        for clock in ["clk_lane"] + DIVIDED:
            if not any(row["clock"] == clock for row in registers):
                raise Unreadable(f"{base}.registers.tsv has no register of {clock}")
        for name, limit, rows in sink_groups(registers):
            if not rows:
                report.line(f"{corner} {name}", "no register")
                continue
            latest = max(rows, key=lambda row: row["late_ps"])
            report.line(f"{corner} {name}", f"{latest['late_ps']:6.1f} ps (limit {limit:.0f}) over {len(rows)} registers")
            report.item(f"latest  {latest['register']}")
            if latest["late_ps"] > limit:
                report.fail(f"{corner} {name}: insertion {latest['late_ps']:.1f} ps over {limit:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay of clk_lane and the divided clocks.")
    corner_arguments(parser)
    spare_flop_arguments(parser)
    arguments = parser.parse_args()
    report = Report("clock insertion delay, both levels flat", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
