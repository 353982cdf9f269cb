#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_spare_report.py : used and unused spares of an ECO 2 level
# ----------------------------------------------------------------------------
import argparse
import os
import re

import spare_report as base
from layout_files import read_pins
from report_files import Report, Unreadable, conclude

CHANGE_FIELDS = ["instance", "master", "function", "pin", "old_net", "new_net"]
BOUNDS        = {"dpd_lane": ("reach_lane", "flop_reach_lane"), "dpd_top": ("reach_top", "flop_reach_top")}
CONNECTION    = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNCONNECTED   = "-"


# ============================================================================
# Inputs
# ============================================================================
def read_changes(path):
    """Rows of a change list, comments left out, one per reconnected pin."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    rows = []
    seen = set()
    header = None
    with open(path, newline="") as stream:
        for number, line in enumerate(stream, start=1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                if fields != CHANGE_FIELDS:
                    raise Unreadable(f"{path} has the header {fields}, not {CHANGE_FIELDS}")
                header = fields
                continue
            if len(fields) != len(CHANGE_FIELDS) or not all(field.strip() for field in fields):
                raise Unreadable(f"{path} line {number} is not parsed: {text}")
            row = dict(zip(CHANGE_FIELDS, (field.strip().replace("\\", "") for field in fields)))
            key = (row["instance"], row["pin"])
            if key in seen:
                raise Unreadable(f"{path} line {number} lists {row['instance']}/{row['pin']} again")
            seen.add(key)
            row["line"] = number
            rows.append(row)
    if header is None:
        raise Unreadable(f"{path} has no header line")
    if not rows:
        raise Unreadable(f"{path} lists no change")
    return rows


def read_bounds(path, level):
    """Reach bounds of a level as written, by key: the gate reach, the flop
    reach, and the gate reach of any kind that has one of its own."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set eco2_spares\((\w+)\)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
    known = {key for pair in BOUNDS.values() for key in pair}
    known |= {f"{pair[0]}_{kind}" for pair in BOUNDS.values() for kind in base.GATE_KINDS}
    for key in sorted(set(values) - known):
        raise Unreadable(f"{path} sets eco2_spares({key}), which is no bound")
    for key in BOUNDS[level]:
        if key not in values:
            raise Unreadable(f"{path} sets no eco2_spares({key})")
    return values


def bound(item, bounds, key, path):
    """A bound as a number, or None after failing the item."""
    try:
        return float(bounds[key])
    except ValueError:
        item.fail(f"cannot be read: eco2_spares({key}) in {path} is {bounds[key]}, not a number")
    return None


def def_connections(path, instances):
    """{instance: {pin: net}} of the named instances, from the NETS section."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    found = {name: {} for name in instances}
    section = False
    net = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not section:
                section = re.match(r"NETS\s+\d+\s*;", text) is not None
                continue
            if text == "END NETS":
                return found
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1].replace("\\", "")
                text = words[2] if len(words) > 2 else ""
            elif net is None:
                continue
            head = text.split("+", 1)[0]
            for instance, pin in CONNECTION.findall(head):
                instance = instance.replace("\\", "")
                if instance in found:
                    found[instance][pin.replace("\\", "")] = net
            if "+" in text or text.endswith(";"):
                net = None
    raise Unreadable(f"{path} has no complete NETS section")


# ============================================================================
# Items
# ============================================================================
def item_changes(item, changes, spares, used, layout, before, after, tables, masters):
    """Every listed pin on its new net and off its old one, masters as
    listed, and a used spare's other pins as the base left them."""
    faults = []
    for row in changes:
        name, pin = row["instance"], row["pin"]
        where = f"{name}/{pin} (line {row['line']})"
        spare = name.startswith("spare_")
        if spare and name not in spares:
            faults.append(f"{where}: {name} is no spare of the record")
        if spare and row["function"] == "rewired":
            faults.append(f"{where}: a used spare must say what it does, not 'rewired'")
        if not spare and row["function"] != "rewired":
            faults.append(f"{where}: a base cell's function must be 'rewired', not {row['function']}")
        cell = layout.cells.get(name)
        if cell is None:
            faults.append(f"{where}: {name} is not placed in {layout.path}")
            continue
        if cell["master"] != row["master"]:
            faults.append(f"{where}: {name} is a {cell['master']}, not the listed {row['master']}")
        if re.sub(r"\[\d+\]$", "", pin) not in masters.get(cell["master"], {}):
            faults.append(f"{where}: {cell['master']} has no pin {pin}")
            continue
        now = after[name].get(pin, UNCONNECTED)
        then = before[name].get(pin, UNCONNECTED)
        if now != row["new_net"]:
            faults.append(f"{where}: on the ECO'd layout on {now}, not the listed {row['new_net']}")
        if then != row["old_net"]:
            faults.append(f"{where}: on the base layout on {then}, not the listed {row['old_net']}")

    for name in sorted(used):
        listed = used[name]
        pins = tables.pins.get(name)
        if pins is None:
            faults.append(f"{name} has no pins on the {tables.stage} layout")
            continue
        for pin, fact in sorted(pins.items()):
            if pin in listed or (spares[name]["kind"] == "flop" and pin == "CLK"):
                continue
            if fact["direction"] == "output" and int(fact["loads"]):
                faults.append(f"{name}/{pin} is not in the change list and drives {fact['loads']} loads on {fact['net']}")
            if fact["direction"] != "output" and not base.TIE.match(fact["driver"]):
                faults.append(f"{name}/{pin} is not in the change list and is not tied: "
                              f"{fact['net']} is driven by {fact['driver']}")

    rewired = sorted({row["instance"] for row in changes} - set(used))
    item.line("changes", f"{len(changes)} pins: {len(used)} used spares, {len(rewired)} rewired base cells")
    for name in sorted(used):
        row = spares.get(name, {})
        function = next(change["function"] for change in changes if change["instance"] == name)
        connected = ", ".join(f"{pin} {net}" for pin, net in sorted(used[name].items()))
        item.report.item(f"  {name:<20} {row.get('master', '?'):<22} {function:<6} {connected}")
    for name in rewired:
        for change in changes:
            if change["instance"] == name:
                item.report.item(f"  {name:<20} {change['master']:<22} {change['pin']:<6} "
                                 f"{change['old_net']} to {change['new_net']}")
    item.fail_each(faults)


def item_reach(item, level, layout, spares, unused, tables, bounds, bounds_path):
    """Distances to the nearest unused spare. The used spares are logic now."""
    gate_key, flop_key = BOUNDS[level]
    reach = bound(item, bounds, gate_key, bounds_path)
    flop_reach = bound(item, bounds, flop_key, bounds_path)
    logic = layout.logic + sorted(name for name in spares if name not in unused and name in layout.cells)
    item.line("measure", "Manhattan distance between cell centres, to unused spares only")
    for kind in base.GATE_KINDS:
        targets = [name for name, row in unused.items() if row["kind"] == kind]
        own = f"{gate_key}_{kind}"
        limit = bound(item, bounds, own, bounds_path) if own in bounds else reach
        base.farthest(item, kind, logic, targets, limit, layout)

    unplaced = sorted(name for name in tables.clocks if name not in layout.cells)
    if unplaced:
        raise Unreadable(f"{len(unplaced)} registers of the {tables.stage} tables are not placed in "
                         f"{layout.path}, such as {unplaced[0]}")
    for domain in base.DOMAINS[level]:
        registers = [name for name, clocks in tables.clocks.items()
                     if domain in clocks and name not in unused and layout.kind[name] == "cell"]
        targets = [name for name, row in unused.items() if row["kind"] == "flop" and row["domain"] == domain]
        if not registers:
            item.fail(f"{domain}: no functional register")
            continue
        base.farthest(item, domain, registers, targets, flop_reach, layout, "registers")


def item_unused_access(item, unused, tables):
    shut = [row for row in tables.access() if row["instance"] in unused]
    untested = sorted(set(unused) - set(tables.pins))
    item.line("pins", f"{len(shut)} shut pins of {len(unused) - len(untested)} unused spares "
                      f"tested on the {tables.stage} layout")
    item.fail_each([f"{name} is not tested on the {tables.stage} layout" for name in untested])
    item.fail_each([f"{row['instance']}/{row['pin']} is shut on the {tables.stage} layout: {row['reason']}"
                    for row in shut])


def item_count_used(item, level, layout, spares, unused, plan, plan_path):
    base.item_count(item, level, layout, spares, plan, plan_path)
    left = {kind: 0 for kind in base.KINDS}
    for row in unused.values():
        left[row["kind"]] += 1
    item.line("unused", ", ".join(f"{kind} {count}" for kind, count in left.items()))


# ============================================================================
# Report
# ============================================================================
TITLES = {1: "count and mix, used spares counted in", 2: "unused spares: ties, open outputs, no clock net",
          3: "distances to the nearest unused spare", 4: "spare flops on their domain's tree",
          5: "unused spare flops out of every scan chain", 6: "master, place and orientation as recorded",
          7: "unused spares: pin access on the routed layout", 8: "used spares and rewired pins as the change list says"}


def judge(report, arguments):
    items = sorted({int(number) for number in arguments.items.split()})
    stages = []
    for entry in arguments.tables:
        stage, separator, path = entry.partition("=")
        if not separator:
            raise Unreadable(f"--tables takes STAGE=BASE, not {entry}")
        stages.append((stage, path))
    report.line("layout", arguments.layout)
    report.line("base", arguments.base_layout)
    report.line("record", arguments.spares)
    report.line("changes", arguments.changes)
    report.line("bounds", arguments.bounds)
    report.line("tables", ", ".join(f"{stage} {path}" for stage, path in stages))
    report.line("items", " ".join(str(number) for number in items))

    macros = base.read_macros(arguments.lef)
    masters = read_pins(arguments.lef)
    layout = base.Layout(arguments.layout, macros)
    spares = base.read_spares(arguments.spares, arguments.level)
    plan = base.read_plan(arguments.plan)
    bounds = read_bounds(arguments.bounds, arguments.level)
    changes = read_changes(arguments.changes)

    used = {}
    for row in changes:
        if row["instance"].startswith("spare_"):
            used.setdefault(row["instance"], {})[row["pin"]] = row["new_net"]
    unused = {name: row for name, row in spares.items() if name not in used}
    names = {row["instance"] for row in changes}
    report.line("used", f"{len(used)} of {len(spares)} spares, {len(unused)} unused")

    loaded = {}
    def tables(*indices):
        for index in indices or range(len(stages)):
            if index not in loaded:
                loaded[index] = base.Tables(*stages[index])
        return [loaded[index] for index in indices or range(len(stages))]

    # A used flop keeps its tree unless the list moves its clock pin, and its
    # scan input stays tied unless the list moves that.
    on_tree = {name: row for name, row in spares.items() if "CLK" not in used.get(name, {})}
    off_chain = {name: row for name, row in spares.items() if "SI" not in used.get(name, {})}

    level = arguments.level
    checks = {1: lambda item: item_count_used(item, level, layout, spares, unused, plan, arguments.plan),
              2: lambda item: base.item_ties(item, unused, tables(0)[0]),
              3: lambda item: item_reach(item, level, layout, spares, unused, tables(0)[0], bounds, arguments.bounds),
              4: lambda item: base.item_trees(item, on_tree, tables()),
              5: lambda item: base.item_scan(item, off_chain, arguments.chains, tables()),
              6: lambda item: base.item_unchanged(item, layout, spares),
              7: lambda item: item_unused_access(item, unused, tables(0)[0]),
              8: lambda item: item_changes(item, changes, spares, used, layout,
                                           def_connections(arguments.base_layout, names),
                                           def_connections(arguments.layout, names), tables(0)[0], masters)}
    for number in items:
        if number not in checks:
            raise Unreadable(f"there is no item {number}")
        base.run_item(report, number, TITLES[number], checks[number])


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a level after ECO 2: the used ones against the "
                                                 "change list, the unused ones as in the base's report.")
    parser.add_argument("--level", required=True, choices=sorted(base.DOMAINS))
    parser.add_argument("--layout", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--base-layout", required=True, help="DEF of the layout that the change list starts from")
    parser.add_argument("--changes", required=True, help="change list of the level")
    parser.add_argument("--tables", nargs="+", required=True, metavar="STAGE=BASE",
                        help="tables of spare_report.tcl, the ECO'd layout's first")
    parser.add_argument("--spares", required=True, help="record of the base's placement stage (.spares.tsv)")
    parser.add_argument("--plan", required=True, help="plan figures of the base (spare share)")
    parser.add_argument("--bounds", required=True, help="reach bounds after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", nargs="*", default=[])
    parser.add_argument("--items", default="1 2 3 4 5 6 7 8")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report(f"spare cells of {arguments.level} after ECO 2, final layout", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
