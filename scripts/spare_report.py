#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py : spare cells of one level against record and plan
# ----------------------------------------------------------------------------
import argparse
import bisect
import csv
import math
import os
import re

from layout_files import Def, cell_kind, footprint, read_macros
from report_files import Report, Unreadable, conclude

GATE_KINDS   = ["inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "xnor2"]
KINDS        = GATE_KINDS + ["flop", "tie"]
MASTERS      = {"inv": "INV", "buf": "BUF", "nand2": "NAND2x", "nor2": "NOR2x", "aoi22": "AOI22x",
                "oai22": "OAI22x", "xor2": "XOR2x", "xnor2": "XNOR2x", "flop": "SDFHx1_", "tie": "TIE(LO|HI)x"}
DOMAINS      = {"dpd_lane": ["clk_lane", "clk_div2"], "dpd_top": ["clk_lane", "clk_div2", "clk_div4", "hclk"]}
PLAN_LEVEL   = {"dpd_lane": "lane", "dpd_top": "top"}
SPARE_FIELDS = ["name", "master", "kind", "cluster", "domain", "x_um", "y_um", "orient"]
PIN_FIELDS   = ["instance", "master", "pin", "direction", "net", "net_type", "driver", "loads", "clocks"]
FLOP_TIED    = ["D", "SE", "SI"]
FLOP_PINS    = FLOP_TIED + ["CLK", "QN"]
TIE          = re.compile(r"^TIE(LO|HI)")
NAME         = re.compile(r"^spare_(\d{3})_(?:tie|(" + "|".join(GATE_KINDS + ["flop"]) + r")_\d+)$")
FLOP_NAME    = re.compile(r"^spare_\d{3}_flop_\d+$")
ORIENTS      = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
LISTED       = 10


# ============================================================================
# Inputs
# ============================================================================
def read_plan(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    plan = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set plan\((\w+)\)\s+(\S+)", line)
            if match:
                plan[match.group(1)] = match.group(2)
    return plan


def plan_figure(item, plan, key, path):
    """A plan figure, or None after failing the item where it is not set."""
    try:
        return float(plan[key])
    except KeyError:
        item.fail(f"cannot be read: {path} sets no plan({key})")
    except ValueError:
        item.fail(f"cannot be read: plan({key}) is {plan[key]}, not a number")
    return None


def read_rows(path, fields):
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


def read_spares(path, level):
    """Rows of the placement stage's record, checked against the naming rule."""
    spares = {}
    for row in read_rows(path, SPARE_FIELDS):
        name = row["name"]
        match = NAME.match(name)
        kind = match and (match.group(2) or "tie")
        if not match or row["kind"] != kind or row["cluster"] != match.group(1):
            raise Unreadable(f"{path}: {name} does not match its kind {row['kind']} and cluster {row['cluster']}")
        if name in spares:
            raise Unreadable(f"{path} lists {name} twice")
        expected = DOMAINS[level] if kind == "flop" else ["-"]
        if row["domain"] not in expected:
            raise Unreadable(f"{path}: {name} has the domain {row['domain']}, not one of {', '.join(expected)}")
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path}: {name} has no place")
        row["orient"] = ORIENTS.get(row["orient"], row["orient"])
        if row["orient"] not in ORIENTS.values():
            raise Unreadable(f"{path}: {name} has the orientation {row['orient']}")
        spares[name] = row
    if not spares:
        raise Unreadable(f"{path} lists no spare")
    return spares


class Tables:
    """Pins, nets and register clocks of one layout, as spare_report.tcl wrote them."""

    def __init__(self, stage, base):
        self.stage = stage
        self.base = base
        if os.path.exists(base + ".error"):
            with open(base + ".error") as stream:
                raise Unreadable(f"{stage} tables: {stream.read().strip()}")
        self.pins = {}
        for row in read_rows(base + ".pins.tsv", PIN_FIELDS):
            self.pins.setdefault(row["instance"], {})[row["pin"]] = row
        self.nets = {row["net"]: row["pins"].replace("\\", "").split(",")
                     for row in read_rows(base + ".nets.tsv", ["net", "pins"])}
        self.clocks = {}
        for row in read_rows(base + ".registers.tsv", ["register", "master", "clocks"]):
            self.clocks[row["register"]] = set() if row["clocks"] == "-" else set(row["clocks"].split(","))
        if not self.clocks:
            raise Unreadable(f"{base}.registers.tsv lists no register")

    def access(self):
        if os.path.exists(self.base + ".access.error"):
            with open(self.base + ".access.error") as stream:
                raise Unreadable(f"{self.stage} pin access: {stream.read().strip()}")
        return read_rows(self.base + ".access.tsv", ["instance", "pin", "reason"])


def read_chains(path):
    """Instances of a chain file, ports and lockup latches included."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    members = set()
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise Unreadable(f"{path} line {number} is not parsed: {line.strip()}")
            members.add(words[2].replace("\\", ""))
    if not members:
        raise Unreadable(f"{path} lists no chain")
    return members


def layout_spare_flops(path):
    """Names of the spare flops that a layout holds."""
    return {name for name, _, _ in Def(path).components if FLOP_NAME.match(name)}


# ============================================================================
# Spare flops in the clock reports
# ============================================================================
def spare_flop_arguments(parser, lanes=True):
    parser.add_argument("--lane-def", required=True, help="lane layout, whose spare flops every lane holds")
    parser.add_argument("--top-def", required=True, help="top layout")
    if lanes:
        parser.add_argument("--lanes", required=True, help="lane instance names")


def expected_spare_flops(arguments):
    lane = layout_spare_flops(arguments.lane_def)
    expected = {f"{instance}/{name}" for instance in arguments.lanes.split() for name in lane}
    return expected | layout_spare_flops(arguments.top_def)


def count_spare_flops(report, corner, registers, expected):
    """Spare flops per clock among one corner's arrivals; a spare flop of the
    layout with no arrival fails."""
    found = {}
    for row in registers:
        if row["register"] in expected:
            found.setdefault(row["clock"], set()).add(row["register"])
    counts = ", ".join(f"{clock} {len(names)}" for clock, names in sorted(found.items()))
    report.line(f"{corner} spares", f"{counts or 'none'} of {len(expected)} spare flops in the layouts")
    missing = sorted(expected - {row["register"] for row in registers})
    if missing:
        report.fail(f"{corner}: {len(missing)} spare flops of the layouts have no arrival, such as {missing[0]}")


# ============================================================================
# Items
# ============================================================================
class Item:
    def __init__(self, report, number):
        self.report = report
        self.number = number

    def line(self, label, text):
        self.report.item(f"{label:<11} {text}")

    def fail(self, text):
        self.report.fail(f"item {self.number}: {text}")

    def fail_each(self, texts):
        for text in texts[:LISTED]:
            self.fail(text)
        if len(texts) > LISTED:
            self.fail(f"{len(texts) - LISTED} more like the above")


def run_item(report, number, title, judge):
    before = len(report.failures)
    at = len(report.lines)
    try:
        judge(Item(report, number))
    except Unreadable as error:
        report.fail(f"item {number}: cannot be read: {error}")
    except Exception as error:
        report.fail(f"item {number}: stopped: {type(error).__name__}: {error}")
    verdict = "FAIL" if len(report.failures) > before else "PASS"
    report.lines.insert(at, f"{'item ' + str(number):<13} {verdict}  {title}")


class Layout:
    """Components of the judged DEF in um, by name."""

    def __init__(self, path, macros):
        self.path = path
        layout = Def(path)
        self.units = layout.units
        self.cells = {}
        self.kind = {}
        for name, master, where in layout.components:
            kind = cell_kind(master, macros)
            self.kind[name] = kind
            if where is None:
                continue
            x, y, orient = where
            width, height = footprint(master, orient, macros)
            self.cells[name] = {"master": master, "x": x / self.units, "y": y / self.units, "orient": orient,
                                "centre": (x / self.units + width / 2, y / self.units + height / 2)}
        self.spares = {name for name in self.kind if name.startswith("spare_")}
        self.logic = [name for name, kind in self.kind.items()
                      if kind == "cell" and name in self.cells and name not in self.spares]


def item_count(item, level, layout, spares, plan, plan_path):
    listed = set(spares)
    item.fail_each([f"{name} is in the layout and named like a spare against the rule" for name in
                    sorted(name for name in layout.spares if not NAME.match(name))])
    item.fail_each([f"{name} of the record is missing from the layout" for name in sorted(listed - layout.spares)])
    item.fail_each([f"{name} is in the layout and not in the record" for name in sorted(layout.spares - listed)])
    item.fail_each([f"{name} is unplaced" for name in sorted(layout.spares & listed - set(layout.cells))])

    placed = len(layout.logic) + len(layout.spares & set(layout.cells))
    share = 100.0 * len(layout.spares) / placed if placed else 0.0
    target = plan_figure(item, plan, "spare_share", plan_path)
    tolerance = plan_figure(item, plan, "spare_share_tolerance", plan_path)
    clusters = sorted({row["cluster"] for row in spares.values()})
    item.line("spares", f"{len(layout.spares)} in the layout, {len(spares)} in the record, {len(clusters)} clusters")
    item.line("share", f"{share:.2f} % of {placed} placed cells, physical cells left out (plan {'unset' if target is None else target} +- {'unset' if tolerance is None else tolerance})")
    if None not in (target, tolerance) and abs(share - target) > tolerance:
        item.fail(f"{share:.2f} % spares is outside {target} +- {tolerance} %")

    counts = {kind: 0 for kind in KINDS}
    for row in spares.values():
        counts[row["kind"]] += 1
        if not re.match(MASTERS[row["kind"]], row["master"]):
            item.fail(f"{row['name']} is a {row['master']}, which is no {row['kind']}")
    item.line("kinds", ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    item.fail_each([f"no spare of the kind {kind}" for kind, count in counts.items() if not count])
    ties = {row["cluster"] for row in spares.values() if row["kind"] == "tie"}
    item.fail_each([f"cluster {cluster} has no tie cell" for cluster in clusters if cluster not in ties])

    flops = {domain: 0 for domain in DOMAINS[level]}
    for row in spares.values():
        if row["kind"] == "flop":
            flops[row["domain"]] += 1
    item.line("flops", ", ".join(f"{domain} {count}" for domain, count in flops.items()))
    item.fail_each([f"the domain {domain} has no spare flop" for domain, count in flops.items() if not count])


def item_ties(item, spares, tables):
    checked = 0
    faults = []
    for name, row in sorted(spares.items()):
        if row["kind"] == "tie":
            continue
        if name not in tables.pins:
            faults.append(f"{name} has no pins on the {tables.stage} layout")
            continue
        pins = tables.pins[name]
        flop = row["kind"] == "flop"
        if flop:
            faults += [f"{name} has no pin {pin}" for pin in FLOP_PINS if pin not in pins]
        for pin, fact in sorted(pins.items()):
            checked += 1
            if fact["direction"] == "output":
                if int(fact["loads"]):
                    faults.append(f"{name}/{pin} drives {fact['loads']} loads on {fact['net']}")
                continue
            if flop and pin == "CLK":
                continue
            if flop and pin not in FLOP_TIED:
                faults.append(f"{name}/{pin} is a pin that no rule covers")
                continue
            if not TIE.match(fact["driver"]):
                faults.append(f"{name}/{pin} is not tied: {fact['net']} is driven by {fact['driver']}")
            if not flop and (fact["clocks"] != "-" or fact["net_type"] == "CLOCK"):
                faults.append(f"{name}/{pin} is on the clock net {fact['net']} ({fact['clocks']})")
    item.line("pins", f"{checked} pins of {len(spares)} spares on the {tables.stage} layout")
    item.fail_each(faults)


def nearest(points, x, y):
    """Distance from (x, y) to the nearest of points, sorted by x."""
    best = math.inf
    start = bisect.bisect_left(points, (x, -math.inf))
    for step, stop in ((1, len(points)), (-1, -1)):
        index = start if step == 1 else start - 1
        while index != stop:
            px, py = points[index]
            if abs(px - x) >= best:
                break
            best = min(best, abs(px - x) + abs(py - y))
            index += step
    return best


def farthest(item, label, cells, targets, limit, layout, noun="cells"):
    points = sorted(layout.cells[name]["centre"] for name in targets if name in layout.cells)
    if not points:
        item.fail(f"{label}: no spare to measure to")
        return
    worst, worst_cell = 0.0, "-"
    for name in cells:
        distance = nearest(points, *layout.cells[name]["centre"])
        if distance > worst:
            worst, worst_cell = distance, name
    item.line(label, f"{worst:7.2f} um (limit {'unset' if limit is None else limit}) over {len(cells)} {noun}, farthest {worst_cell}")
    if limit is not None and worst > limit:
        item.fail(f"{label}: {worst:.2f} um from {worst_cell} to the nearest spare is over {limit} um")


def item_distances(item, level, layout, spares, tables, plan, plan_path):
    reach = plan_figure(item, plan, f"spare_reach_{PLAN_LEVEL[level]}", plan_path)
    flop_reach = plan_figure(item, plan, f"spare_flop_reach_{PLAN_LEVEL[level]}", plan_path)
    item.line("measure", "Manhattan distance between cell centres")
    for kind in GATE_KINDS:
        targets = [name for name, row in spares.items() if row["kind"] == kind]
        farthest(item, kind, layout.logic, targets, reach, layout)

    unplaced = sorted(name for name in tables.clocks if name not in layout.cells)
    if unplaced:
        raise Unreadable(f"{len(unplaced)} registers of the {tables.stage} tables are not placed in "
                         f"{layout.path}, such as {unplaced[0]}")
    for domain in DOMAINS[level]:
        registers = [name for name, clocks in tables.clocks.items()
                     if domain in clocks and name not in spares and layout.kind[name] == "cell"]
        targets = [name for name, row in spares.items() if row["kind"] == "flop" and row["domain"] == domain]
        if not registers:
            item.fail(f"{domain}: no functional register")
            continue
        farthest(item, domain, registers, targets, flop_reach, layout, "registers")


def item_trees(item, spares, stages):
    flops = sorted(name for name, row in spares.items() if row["kind"] == "flop")
    for tables in stages:
        faults = []
        for name in flops:
            clocks = tables.clocks.get(name)
            domain = spares[name]["domain"]
            if clocks is None:
                faults.append(f"{name} is no register of the {tables.stage} layout")
            elif clocks != {domain}:
                faults.append(f"{name} on the {tables.stage} layout is clocked by "
                              f"{', '.join(sorted(clocks)) or 'no clock'}, not {domain}")
        item.line(tables.stage, f"{len(flops) - len(faults)} of {len(flops)} spare flops on their domain's tree")
        item.fail_each(faults)


def item_scan(item, spares, chain_paths, stages):
    chained = set()
    for path in chain_paths:
        members = read_chains(path)
        found = sorted(name for name in members if name.split("/")[-1].startswith("spare_"))
        item.line("chains", f"{path}: {len(members)} members, {len(found)} spares")
        item.fail_each([f"{name} is in the chain file {path}" for name in found])
        chained |= members
    if not chain_paths:
        item.fail("no chain file is given")
    flops = sorted(name for name, row in spares.items() if row["kind"] == "flop")
    for tables in stages:
        faults = [scan_input_faults(name, tables, chained) for name in flops]
        clean = sum(1 for found in faults if not found)
        item.line(tables.stage, f"SI of {clean} of {len(flops)} spare flops tied and off every chain")
        item.fail_each([fault for found in faults for fault in found])


def scan_input_faults(name, tables, chained):
    fact = tables.pins.get(name, {}).get("SI")
    where = f"{name}/SI on the {tables.stage} layout"
    if fact is None:
        return [f"{where} is missing"]
    faults = []
    if not TIE.match(fact["driver"]):
        faults.append(f"{where} is not tied: {fact['net']} is driven by {fact['driver']}")
    others = [member for member in tables.nets.get(fact["net"], []) if member.rsplit("/", 1)[0] != name]
    on_chain = sorted(member for member in others
                      if member.rsplit("/", 1)[0] in chained or member.startswith("port scan_in"))
    if on_chain:
        faults.append(f"{where} is on the chain net {fact['net']} with {on_chain[0]}")
    return faults


def item_unchanged(item, layout, spares):
    faults = []
    for name, row in sorted(spares.items()):
        cell = layout.cells.get(name)
        if cell is None:
            faults.append(f"{name} is not placed in the layout")
            continue
        if cell["master"] != row["master"]:
            faults.append(f"{name} is a {cell['master']}, not the recorded {row['master']}")
        if abs(cell["x"] - row["x"]) > 0.5 / layout.units or abs(cell["y"] - row["y"]) > 0.5 / layout.units:
            faults.append(f"{name} moved from ({row['x']:.4f} {row['y']:.4f}) to ({cell['x']:.4f} {cell['y']:.4f})")
        if cell["orient"] != row["orient"]:
            faults.append(f"{name} turned from {row['orient']} to {cell['orient']}")
    item.line("layout", f"{len(spares) - len(faults)} of {len(spares)} spares as recorded in {layout.path}")
    item.fail_each(faults)


def item_access(item, spares, tables):
    shut = tables.access()
    untested = sorted(set(spares) - set(tables.pins))
    item.line("pins", f"{len(shut)} shut pins of {len(spares) - len(untested)} spares tested on the {tables.stage} layout")
    item.fail_each([f"{name} is not tested on the {tables.stage} layout" for name in untested])
    item.fail_each([f"{row['instance']}/{row['pin']} is shut on the {tables.stage} layout: {row['reason']}" for row in shut])


# ============================================================================
# Report
# ============================================================================
TITLES = {1: "count and mix", 2: "ties, open outputs, no clock net", 3: "distances to the nearest spare",
          4: "spare flops on their domain's tree", 5: "spare flops out of every scan chain",
          6: "master, place and orientation as recorded", 7: "pin access on the routed layout"}


def judge(report, arguments):
    items = sorted({int(number) for number in arguments.items.split()})
    stages = []
    for entry in arguments.tables:
        stage, separator, base = entry.partition("=")
        if not separator:
            raise Unreadable(f"--tables takes STAGE=BASE, not {entry}")
        stages.append((stage, base))
    report.line("layout", arguments.layout)
    report.line("record", arguments.spares)
    report.line("tables", ", ".join(f"{stage} {base}" for stage, base in stages))
    report.line("items", " ".join(str(number) for number in items))

    macros = read_macros(arguments.lef)
    layout = Layout(arguments.layout, macros)
    spares = read_spares(arguments.spares, arguments.level)
    plan = read_plan(arguments.plan)

    # Tables that can't be read fail the items that need them.
    loaded = {}
    def tables(*indices):
        for index in indices or range(len(stages)):
            if index not in loaded:
                loaded[index] = Tables(*stages[index])
        return [loaded[index] for index in indices or range(len(stages))]

    level = arguments.level
    checks = {1: lambda item: item_count(item, level, layout, spares, plan, arguments.plan),
              2: lambda item: item_ties(item, spares, tables(0)[0]),
              3: lambda item: item_distances(item, level, layout, spares, tables(0)[0], plan, arguments.plan),
              4: lambda item: item_trees(item, spares, tables()),
              5: lambda item: item_scan(item, spares, arguments.chains, tables()),
              6: lambda item: item_unchanged(item, layout, spares),
              7: lambda item: item_access(item, spares, tables(0)[0])}
    for number in items:
        run_item(report, number, TITLES[number], checks[number])


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level: count, ties, reach, trees, scan, place and access.")
    parser.add_argument("--level", required=True, choices=sorted(DOMAINS))
    parser.add_argument("--layout", required=True, help="DEF of the layout judged")
    parser.add_argument("--tables", nargs="+", required=True, metavar="STAGE=BASE",
                        help="tables of spare_report.tcl, the judged layout's first")
    parser.add_argument("--spares", required=True, help="record of the placement stage (.spares.tsv)")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", nargs="*", default=[])
    parser.add_argument("--items", default="1 2 3 4 5 6 7")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    stage = arguments.tables[0].partition("=")[0]
    report = Report(f"spare cells of {arguments.level}, {stage} layout", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
