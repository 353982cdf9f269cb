#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_skew.py : skew of each clock domain over both levels
# ----------------------------------------------------------------------------
import argparse

from report_files import Report, Unreadable, conclude, corner_arguments, corners, read_arrivals
from spare_report import count_spare_flops, expected_spare_flops, spare_flop_arguments

LIMIT_PS = 100.0
CLOCKS   = ["clk_lane", "clk_div2", "clk_div4", "hclk"]


def judge(report, arguments):
    report.line("limit", f"{LIMIT_PS:.0f} ps, latest minus earliest register clock arrival (late)")
    spares = expected_spare_flops(arguments)
    for corner, base in corners(arguments):
        registers, _ = read_arrivals(base)
        report.line("input", f"{corner}: {base}.registers.tsv")
        count_spare_flops(report, corner, registers, spares)
        for clock in CLOCKS:
            rows = [row for row in registers if row["clock"] == clock]
            if not rows:
                raise Unreadable(f"{base}.registers.tsv has no register of {clock}")
            earliest = min(rows, key=lambda row: row["late_ps"])
            latest = max(rows, key=lambda row: row["late_ps"])
            skew = latest["late_ps"] - earliest["late_ps"]
            levels = sorted({row["level"] for row in rows})
            report.line(f"{corner} {clock}", f"{skew:6.1f} ps over {len(rows)} registers in {', '.join(levels)}")
            report.item(f"earliest {earliest['late_ps']:7.1f} ps  {earliest['register']}")
            report.item(f"latest   {latest['late_ps']:7.1f} ps  {latest['register']}")
            if skew > LIMIT_PS:
                report.fail(f"{corner} {clock}: skew {skew:.1f} ps over {LIMIT_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description="Clock skew of each domain across both levels.")
    corner_arguments(parser)
    spare_flop_arguments(parser)
    arguments = parser.parse_args()
    report = Report("clock skew per domain, both levels flat", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
