#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py : each level's utilization against the floorplan plan
# ----------------------------------------------------------------------------
import argparse
import re

from layout_files import Def, cell_kind, footprint, read_macros
from report_files import Report, Unreadable, conclude


def read_plan(path):
    with open(path) as stream:
        values = dict(re.findall(r"^set plan\((\w+)\)\s+(\S+)", stream.read(), re.MULTILINE))
    try:
        return {name: float(values[name]) for name in ("lane_utilization", "top_utilization", "utilization_tolerance")}
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path} gives no plan figure {error}")


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0) * max(height, 0)


# Lane: standard cells over the core. Top: standard cells and SRAMs over the
# core less the lane blocks and the keep-out's share of the core.
def measure(layout, macros, sram):
    core = layout.core(macros)
    core_area = layout.microns2((core[2] - core[0]) * (core[3] - core[1]))
    cells = srams = blocks = 0.0
    for name, master, where in layout.components:
        kind = cell_kind(master, macros)
        if kind == "physical":
            continue
        if where is None:
            raise Unreadable(f"{layout.path}: {name} is not placed")
        width, height = footprint(master, where[2], macros)
        if kind == "cell":
            cells += width * height
        elif master == sram:
            srams += width * height
        else:
            blocks += width * height
    keepout = sum(layout.microns2(overlap(core, box)) for box in layout.blockages)
    return core_area, cells, srams, blocks, keepout


def against_plan(report, level, share, target, tolerance):
    if abs(share - 100 * target) > tolerance:
        report.fail(f"{level}: {share:.1f} % is more than {tolerance:.0f} points from {100 * target:.0f} %")


def judge(report, arguments):
    plan = read_plan(arguments.plan)
    tolerance = 100 * plan["utilization_tolerance"]
    report.line("limit", f"the plan's starting figures within {tolerance:.0f} points")
    macros = read_macros(arguments.lef)

    lane = Def(arguments.lane_def)
    core_area, cells, srams, blocks, _ = measure(lane, macros, arguments.sram)
    if srams or blocks:
        raise Unreadable(f"{arguments.lane_def} holds a macro, which the lane's figure does not count")
    lane_share = 100 * cells / core_area
    report.line("dpd_lane", f"{lane_share:5.1f} % = {cells:.1f} um2 cells / {core_area:.1f} um2 core (plan {100 * plan['lane_utilization']:.0f} %)")
    against_plan(report, "dpd_lane", lane_share, plan["lane_utilization"], tolerance)

    top = Def(arguments.top_def)
    core_area, cells, srams, blocks, keepout = measure(top, macros, arguments.sram)
    if not blocks:
        raise Unreadable(f"{arguments.top_def} places no lane block")
    if not keepout:
        raise Unreadable(f"{arguments.top_def} has no hard placement blockage for the keep-out")
    free = core_area - blocks - keepout
    top_share = 100 * (cells + srams) / free
    report.line("dpd_top", f"{top_share:5.1f} % = ({cells:.0f} cells + {srams:.0f} SRAM) um2 / {free:.0f} um2 free (plan {100 * plan['top_utilization']:.0f} %)")
    report.item(f"free = {core_area:.0f} core - {blocks:.0f} lanes - {keepout:.0f} keep-out, um2")
    against_plan(report, "dpd_top", top_share, plan["top_utilization"], tolerance)


def main():
    parser = argparse.ArgumentParser(description="Utilization of both levels by the plan's definition.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="the SRAM's master name")
    parser.add_argument("--plan", required=True, help="the floorplan's settings with the plan's figures")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("utilization by the plan's definition", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
