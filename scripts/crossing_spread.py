#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_spread.py : clock arrival spread on crossing register pairs
# ----------------------------------------------------------------------------
import argparse

from report_files import Report, Unreadable, conclude, corner_arguments, corners, read_arrivals

LIMIT_PS = 50.0


def judge(report, arguments):
    report.line("limit", f"{LIMIT_PS:.0f} ps, launch against capture clock arrival (late)")
    lanes = arguments.lanes.split()
    for corner, base in corners(arguments):
        registers, pairs = read_arrivals(base)
        report.line("input", f"{corner}: {base}.registers.tsv, {base}.pairs.tsv")
        arrival = {(row["register"], row["clock"]): row for row in registers}

        # Each pair counts for the lane that holds either flop, else the top.
        worst = {}
        for pair in pairs:
            launch = arrival.get((pair["launch"], pair["launch_clock"]))
            capture = arrival.get((pair["capture"], pair["capture_clock"]))
            if launch is None or capture is None:
                raise Unreadable(f"pair {pair['launch']} -> {pair['capture']} has a flop with no arrival")
            spread = abs(launch["late_ps"] - capture["late_ps"])
            levels = {launch["level"], capture["level"]}
            group = next((lane for lane in lanes if lane in levels), "top")
            if group not in worst or spread > worst[group][0]:
                worst[group] = (spread, pair, launch, capture, len(levels) > 1)

        for group in lanes + ["top"]:
            if group not in worst:
                if group in lanes:
                    report.fail(f"{corner} {group}: no crossing pair was found")
                continue
            spread, pair, launch, capture, across = worst[group]
            where = "across the boundary" if across else "inside"
            report.line(f"{corner} {group}", f"{spread:6.1f} ps  {pair['launch_clock']} -> {pair['capture_clock']} {where}")
            report.item(f"launch  {launch['late_ps']:7.1f} ps  {pair['launch']}")
            report.item(f"capture {capture['late_ps']:7.1f} ps  {pair['capture']}")
            if spread > LIMIT_PS:
                report.fail(f"{corner} {group}: spread {spread:.1f} ps over {LIMIT_PS:.0f} ps")
        report.line(f"{corner} pairs", f"{len(pairs)}")


def main():
    parser = argparse.ArgumentParser(description="Crossing spread of clk_lane, clk_div2 and clk_div4 register pairs.")
    corner_arguments(parser)
    parser.add_argument("--lanes", required=True, help="lane instance names")
    arguments = parser.parse_args()
    report = Report("crossing spread, clk_lane/clk_div2 and clk_div2/clk_div4 pairs", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
