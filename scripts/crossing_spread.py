#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_spread.py : clock arrival spread on crossing register pairs
# ----------------------------------------------------------------------------
import argparse
import os

from report_files import Report, Unreadable, conclude, corner_arguments, corners, read_arrivals
from spare_report import count_spare_flops, expected_spare_flops, spare_flop_arguments

LIMIT_PS     = 50.0
PAIR_COLUMNS = ["spread_ps", "corner", "instance", "launch_clock", "launch", "launch_ps",
                "capture_clock", "capture", "capture_ps", "where"]


def judge(report, arguments):
    report.line("limit", f"{LIMIT_PS:.0f} ps, launch against capture clock arrival (late)")
    lanes = arguments.lanes.split()
    listed = []
    spares = expected_spare_flops(arguments)
    for corner, base in corners(arguments):
        registers, pairs = read_arrivals(base)
        report.line("input", f"{corner}: {base}.registers.tsv, {base}.pairs.tsv")
        count_spare_flops(report, corner, registers, spares)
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
            where = "across the boundary" if len(levels) > 1 else "inside"
            listed.append([spread, corner, group, pair["launch_clock"], pair["launch"], launch["late_ps"],
                           pair["capture_clock"], pair["capture"], capture["late_ps"], where])
            if group not in worst or spread > worst[group][0]:
                worst[group] = (spread, pair, launch, capture, where)

        for group in lanes + ["top"]:
            if group not in worst:
                if group in lanes:
                    report.fail(f"{corner} {group}: no crossing pair was found")
                continue
            spread, pair, launch, capture, where = worst[group]
            report.line(f"{corner} {group}", f"{spread:6.1f} ps  {pair['launch_clock']} -> {pair['capture_clock']} {where}")
            report.item(f"launch  {launch['late_ps']:7.1f} ps  {pair['launch']}")
            report.item(f"capture {capture['late_ps']:7.1f} ps  {pair['capture']}")
            if spread > LIMIT_PS:
                report.fail(f"{corner} {group}: spread {spread:.1f} ps over {LIMIT_PS:.0f} ps")
        report.line(f"{corner} pairs", f"{len(pairs)}")

    if arguments.pairs:
        write_pairs(arguments.pairs, listed)
        over = sum(1 for row in listed if row[0] > LIMIT_PS)
        report.line("every pair", f"{arguments.pairs}, {len(listed)} pairs worst first, {over} over {LIMIT_PS:.0f} ps")


def write_pairs(path, rows):
    rows.sort(key=lambda row: (-row[0], row[1], row[2], row[4], row[7]))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as stream:
        stream.write("\t".join(PAIR_COLUMNS) + "\n")
        for row in rows:
            fields = [f"{value:.1f}" if isinstance(value, float) else value for value in row]
            stream.write("\t".join(fields) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Crossing spread of clk_lane, clk_div2 and clk_div4 register pairs.")
    corner_arguments(parser)
    parser.add_argument("--lanes", required=True, help="lane instance names")
    parser.add_argument("--pairs", help="listing of every pair, as TSV")
    spare_flop_arguments(parser, lanes=False)
    arguments = parser.parse_args()
    if arguments.pairs and os.path.exists(arguments.pairs):
        os.remove(arguments.pairs)
    report = Report("crossing spread, clk_lane/clk_div2 and clk_div2/clk_div4 pairs", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
