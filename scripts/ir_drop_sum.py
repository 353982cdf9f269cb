#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_drop_sum.py : static drop of lane and top added per rail
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re

from report_files import Report, Unreadable, conclude

LIMIT_PCT = 3.0
RAILS     = ["VDD", "VSS"]


# The sign-off report holds one item drop/NET for each rail, whose text
# starts with the drop as a share of the supply. A rail whose item is
# missing or says no figure gets None and the item's words.
def rail_drops(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as stream:
        try:
            run = json.load(stream)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path} is not JSON: {error}")
    check = run.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path} holds no ir check (verdict {run.get('verdict')})")
    drops = {rail: (None, "no drop item") for rail in RAILS}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        text = item.get("text", "")
        match = re.match(r"\s*([-+\d.eE]+) %", text)
        drops[rail] = (float(match.group(1)) if match else None, f"{item.get('status')}: {text}")
    return run.get("name", "?"), drops


def judge(report, arguments):
    report.line("limit", f"{LIMIT_PCT:.0f} % of the supply on each rail, lane and top added")
    lane_name, lane = rail_drops(arguments.lane)
    top_name, top = rail_drops(arguments.top)
    if lane_name == top_name:
        raise Unreadable(f"both sign-off reports are of {lane_name}")
    report.line("input", f"{lane_name}: {arguments.lane}")
    report.line("input", f"{top_name}: {arguments.top}")
    for rail in RAILS:
        (lane_drop, lane_text), (top_drop, top_text) = lane[rail], top[rail]
        if lane_drop is None or top_drop is None:
            report.line(rail, "no figure")
            report.fail(f"{rail}: the drop cannot be read")
        else:
            total = lane_drop + top_drop
            report.line(rail, f"{total:5.2f} % = {lane_drop:.3f} % lane + {top_drop:.3f} % top")
            if total > LIMIT_PCT:
                report.fail(f"{rail}: {total:.2f} % over {LIMIT_PCT:.0f} %")
        report.item(f"lane {lane_text}")
        report.item(f"top  {top_text}")


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels added per rail.")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("IR drop per rail, lane and top added", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
