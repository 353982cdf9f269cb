#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py : each level's utilization against its floorplan target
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
# core less the lane blocks and the keep-out's share of the core. Before
# placement the standard cells have no place yet, which their area does not
# need.
def measure(layout, macros, sram):
    core = layout.core(macros)
    core_area = layout.microns2((core[2] - core[0]) * (core[3] - core[1]))
    cells = srams = blocks = 0.0
    for name, master, where in layout.components:
        kind = cell_kind(master, macros)
        if kind == "physical":
            continue
        if where is None and kind != "cell":
            raise Unreadable(f"{layout.path}: {name} is not placed")
        width, height = footprint(master, where[2] if where else "N", macros)
        if kind == "cell":
            cells += width * height
        elif master == sram:
            srams += width * height
        else:
            blocks += width * height
    keepout = sum(layout.microns2(overlap(core, box)) for box in layout.blockages)
    return core_area, cells, srams, blocks, keepout


def lane_share(path, macros, sram):
    core_area, cells, srams, blocks, _ = measure(Def(path), macros, sram)
    if srams or blocks:
        raise Unreadable(f"{path} holds a macro, which the lane's figure does not count")
    return 100 * cells / core_area, f"{cells:.1f} um2 cells / {core_area:.1f} um2 core"


def top_share(path, macros, sram):
    layout = Def(path)
    core_area, cells, srams, blocks, keepout = measure(layout, macros, sram)
    if not blocks:
        raise Unreadable(f"{path} places no lane block")
    if not keepout:
        raise Unreadable(f"{path} has no hard placement blockage for the keep-out")
    free = core_area - blocks - keepout
    return 100 * (cells + srams) / free, (f"({cells:.0f} cells + {srams:.0f} SRAM) um2 / {free:.0f} um2 free"
                                         f" = {core_area:.0f} core - {blocks:.0f} lanes - {keepout:.0f} keep-out")


# Each level is judged on its start of layout, the floorplan after the scan
# swap. The routed figure is printed beside it.
def judge(report, arguments):
    plan = read_plan(arguments.plan)
    tolerance = 100 * plan["utilization_tolerance"]
    report.line("limit", f"the plan's starting figures within {tolerance:.0f} points, at the start of layout")
    report.line("counted", "standard cells, and the SRAMs at the top; taps, row ends and fill are left out")
    macros = read_macros(arguments.lef)
    levels = (("dpd_lane", arguments.lane_def, lane_share, plan["lane_utilization"]),
              ("dpd_top", arguments.top_def, top_share, plan["top_utilization"]))
    for level, (start_def, routed_def), share_of, target in levels:
        start, start_sum = share_of(start_def, macros, arguments.sram)
        routed, routed_sum = share_of(routed_def, macros, arguments.sram)
        report.line(level, f"start {start:5.1f} %, routed {routed:5.1f} % (plan {100 * target:.0f} %)")
        report.item(f"start   {start_sum}, {start_def}")
        report.item(f"routed  {routed_sum}, {routed_def}")
        if abs(start - 100 * target) > tolerance:
            report.fail(f"{level}: {start:.1f} % at the start of layout is more than {tolerance:.0f} points"
                        f" from {100 * target:.0f} %")


def main():
    parser = argparse.ArgumentParser(description="Utilization of both levels by the plan's definition.")
    parser.add_argument("--lane-def", nargs=2, required=True, metavar=("START", "ROUTED"))
    parser.add_argument("--top-def", nargs=2, required=True, metavar=("START", "ROUTED"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", required=True, help="the SRAM's master name")
    parser.add_argument("--plan", required=True, help="the floorplan's settings with the plan's figures")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("utilization by the plan's definition", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
