#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_breakdown.py : cells of a layout by kind and by unit
# ----------------------------------------------------------------------------
import argparse
import os
import re
from collections import Counter, defaultdict, deque

from layout_files import Def, cell_kind, read_macros, read_pins
from report_files import Report, Unreadable, conclude

KINDS = [
    ("tap",       "taps, edge cells, ties"),
    ("fill",      "fill, decap"),
    ("port",      "port buffers"),
    ("clock",     "clock tree"),
    ("placement", "placement repair"),
    ("repair",    "tree and route repair"),
    ("hold",      "hold repair"),
    ("scan",      "scan"),
    ("macro",     "macros, lanes"),
    ("logic",     "synthesis logic"),
    ("other",     "other"),
]
NOTES = {
    "placement": ", the timing repair's buffers and remapped logic at any stage",
    "repair":    ", the design repair's slew, load and length buffers at any stage",
    "scan":      ", lockup latches and the buffers and inverters on scan enable",
}

# Taps, row ends and fill may be missing from the netlist. A buffer of these
# kinds on the scan enable tree counts as scan.
PHYSICAL_KINDS    = {"tap", "fill"}
SCAN_ENABLE_KINDS = {"placement", "repair", "logic"}

NO_UNIT   = "(physical)"
PORTS     = "(ports)"
UNREACHED = "(unreached)"


# ============================================================================
# Kind table
# ============================================================================
class Kinds:
    def __init__(self, path):
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        known = [kind for kind, _ in KINDS if kind != "other"]
        patterns = defaultdict(list)
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = re.split(r"\t+", line.strip())
                if len(fields) != 3 or fields[0] not in known:
                    raise Unreadable(f"{path} line {number} is not parsed: {line.strip()}")
                try:
                    re.compile(fields[1])
                except re.error as error:
                    raise Unreadable(f"{path} line {number}: {error}")
                patterns[fields[0]].append(fields[1])
        if not patterns:
            raise Unreadable(f"{path} names no pattern")
        self.path = path
        self.matchers = [(kind, re.compile("|".join(f"(?:{pattern})" for pattern in patterns[kind])))
                         for kind in known if kind in patterns]

    def of(self, name):
        """The one kind whose patterns match the whole name, 'other' if none does."""
        found = [kind for kind, matcher in self.matchers if matcher.fullmatch(name)]
        if len(found) > 1:
            raise Unreadable(f"{name} matches the kinds {' and '.join(found)} in {self.path}")
        return found[0] if found else "other"


# ============================================================================
# Gate-level netlist
# ============================================================================
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"}


class Netlist:
    """Instances, ports and aliases of one module. Nets are bit names."""

    def __init__(self, path, module):
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        self.path = path
        self.module = module
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.alias = {}
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", stream.read(), flags=re.S)
        tokens = list(self._tokens(text))
        found = False
        index = 0
        while index < len(tokens):
            if tokens[index] == ("word", "module") and index + 1 < len(tokens):
                name = tokens[index + 1][1]
                try:
                    stop = tokens.index(("word", "endmodule"), index)
                except ValueError:
                    raise Unreadable(f"{path}: module {name} has no endmodule")
                if name == module:
                    self._module(tokens[index:stop])
                    found = True
                index = stop + 1
            else:
                index += 1
        if not found:
            raise Unreadable(f"{path} has no module {module}")
        if not self.instances:
            raise Unreadable(f"{path}: module {module} holds no instance")

    @staticmethod
    def _tokens(text):
        for match in TOKEN.finditer(text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                yield "word", escaped
            elif word is not None:
                yield "word", word
            elif number is not None:
                yield "number", number
            else:
                yield "mark", mark

    def _module(self, tokens):
        statement = []
        header = True
        for token in tokens:
            if token != ("mark", ";"):
                statement.append(token)
                continue
            if header:
                header = False
            elif statement:
                self._statement(statement)
            statement = []
        if statement:
            raise Unreadable(f"{self.path}: unfinished statement {self._text(statement)}")

    @staticmethod
    def _text(statement):
        return " ".join(value for _, value in statement)[:120]

    def _statement(self, statement):
        first = statement[0][1]
        if first in DECLARATIONS:
            self._declaration(statement)
        elif first == "assign":
            self._assign(statement)
        else:
            self._instance(statement)

    def _declaration(self, statement):
        cursor = 1
        bits = None
        if statement[cursor] == ("mark", "["):
            try:
                msb, colon, lsb, close = statement[cursor + 1:cursor + 5]
                assert colon == ("mark", ":") and close == ("mark", "]")
                bits = (int(msb[1]), int(lsb[1]))
            except (AssertionError, ValueError):
                raise Unreadable(f"{self.path}: range not parsed: {self._text(statement)}")
            cursor += 5
        for kind, value in statement[cursor:]:
            if (kind, value) == ("mark", ","):
                continue
            if kind != "word":
                raise Unreadable(f"{self.path}: declaration not parsed: {self._text(statement)}")
            if bits:
                self.ranges[value] = bits
            if statement[0][1] in {"input", "output", "inout"}:
                for bit in self._whole(value):
                    self.ports[bit] = statement[0][1]

    def _whole(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def _assign(self, statement):
        try:
            split = statement.index(("mark", "="))
        except ValueError:
            raise Unreadable(f"{self.path}: assign not parsed: {self._text(statement)}")
        left = self._bits(statement[1:split])
        right = self._bits(statement[split + 1:])
        if len(left) != len(right):
            raise Unreadable(f"{self.path}: assign of {len(right)} bits to {len(left)}: {self._text(statement)}")
        for target, source in zip(left, right):
            if target is not None and source is not None and self.net(target) != self.net(source):
                self.alias[self.net(target)] = self.net(source)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def _instance(self, statement):
        cursor = 1
        if cursor < len(statement) and statement[cursor] == ("mark", "#"):
            depth = 0
            for cursor in range(cursor + 1, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[cursor][1], 0) if statement[cursor][0] == "mark" else 0
                if depth == 0:
                    break
            cursor += 1
        if (cursor + 2 >= len(statement) or statement[0][0] != "word" or statement[cursor][0] != "word"
                or statement[cursor + 1] != ("mark", "(") or statement[-1] != ("mark", ")")):
            raise Unreadable(f"{self.path}: statement not parsed: {self._text(statement)}")
        master, name = statement[0][1], statement[cursor][1]
        connections = []
        body = statement[cursor + 2:-1]
        index = 0
        while index < len(body):
            if body[index] == ("mark", ","):
                index += 1
                continue
            if body[index] != ("mark", ".") or index + 2 >= len(body) or body[index + 2] != ("mark", "("):
                raise Unreadable(f"{self.path}: connection of {name} not parsed: {self._text(body[index:])}")
            pin = body[index + 1][1]
            depth, stop = 0, index + 2
            for stop in range(index + 2, len(body)):
                if body[stop][0] == "mark":
                    depth += {"(": 1, ")": -1}.get(body[stop][1], 0)
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"{self.path}: connection {pin} of {name} is not closed")
            connections.append((pin, self._bits(body[index + 3:stop])))
            index = stop + 1
        if name in self.instances:
            raise Unreadable(f"{self.path}: instance {name} is defined twice")
        self.instances[name] = (master, connections)

    def _bits(self, tokens):
        """Bit names of an expression, None for a constant bit."""
        if not tokens:
            return []
        if tokens[0] == ("mark", "{"):
            if tokens[-1] != ("mark", "}"):
                raise Unreadable(f"{self.path}: concatenation not parsed: {self._text(tokens)}")
            bits, part, depth = [], [], 0
            for token in tokens[1:-1]:
                if token[0] == "mark" and token[1] in "{}":
                    depth += 1 if token[1] == "{" else -1
                if token == ("mark", ",") and depth == 0:
                    bits += self._bits(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._bits(part)
        kind, value = tokens[0]
        if kind == "number" and len(tokens) == 1:
            width = re.match(r"(\d*)'", value)
            return [None] * int(width.group(1) or 32) if width else [None] * 32
        if kind != "word":
            raise Unreadable(f"{self.path}: expression not parsed: {self._text(tokens)}")
        if len(tokens) == 1:
            return self._whole(value)
        inside = tokens[2:-1]
        if tokens[1] != ("mark", "[") or tokens[-1] != ("mark", "]"):
            raise Unreadable(f"{self.path}: expression not parsed: {self._text(tokens)}")
        if len(inside) == 1:
            return [f"{value}[{inside[0][1]}]"]
        if len(inside) == 3 and inside[1] == ("mark", ":"):
            msb, lsb = int(inside[0][1]), int(inside[2][1])
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise Unreadable(f"{self.path}: expression not parsed: {self._text(tokens)}")


# ============================================================================
# Connections
# ============================================================================
class Graph:
    def __init__(self, netlist, pins):
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            if master not in pins:
                raise Unreadable(f"no LEF names the master {master} of {name}")
            for pin, bits in connections:
                if pin not in pins[master]:
                    raise Unreadable(f"{master} has no pin {pin}, which {netlist.path} connects on {name}")
                direction, use = pins[master][pin]
                if use in {"POWER", "GROUND"}:
                    continue
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.net(bit)
                    if direction in {"OUTPUT", "INOUT"}:
                        self.outputs[name].append(net)
                        self.drivers[net].append(name)
                    if direction in {"INPUT", "INOUT"}:
                        self.inputs[name].append(net)
                        self.loads[net].append(name)

    def fanout(self, name):
        for net in self.outputs.get(name, ()):
            yield from self.loads.get(net, ())


def is_buffer(master, pins):
    """One signal input and one output, no clock: a buffer or an inverter."""
    signals = [entry for entry in pins[master].values() if entry[1] not in {"POWER", "GROUND"}]
    directions = sorted(direction for direction, _ in signals)
    return directions == ["INPUT", "OUTPUT"] and all(use != "CLOCK" for _, use in signals)


def scan_enable_tree(netlist, graph, pins, port):
    """Buffers and inverters whose root driver net is the port's."""
    roots = [netlist.net(bit) for bit, direction in netlist.ports.items()
             if direction == "input" and re.sub(r"\[\d+\]$", "", bit) == port]
    if not roots:
        raise Unreadable(f"{netlist.path} has no input port {port}")
    found = set()
    queue = deque(roots)
    while queue:
        net = queue.popleft()
        for load in graph.loads.get(net, ()):
            if load not in found and is_buffer(netlist.instances[load][0], pins):
                found.add(load)
                queue.extend(graph.outputs.get(load, ()))
    return found


# ============================================================================
# Units
# ============================================================================
# A register, macro or named cell of the netlist carries its unit in its
# name. Every other cell takes the unit of the nearest of them forward, and
# of equally near ones the first in its fanout.
def assign_units(netlist, graph, pins, kinds):
    unit = {}
    for name, (master, _) in netlist.instances.items():
        if kinds[name] not in {"logic", "macro"}:
            continue
        match = re.match(r"(u_\w+)", name)
        if match:
            unit[name] = match.group(1)
        elif any(use == "CLOCK" for _, use in pins[master].values()):
            unit[name] = netlist.module

    distance = {name: 0 for name in unit}
    order = []
    queue = deque(unit)
    while queue:
        name = queue.popleft()
        for net in graph.inputs.get(name, ()):
            for driver in graph.drivers.get(net, ()):
                if driver not in distance:
                    distance[driver] = distance[name] + 1
                    order.append(driver)
                    queue.append(driver)
    for name in order:
        unit[name] = next(unit[load] for load in graph.fanout(name) if distance.get(load) == distance[name] - 1)

    # Cells with no register forward: the output ports, or nothing
    queue = deque()
    for bit, direction in netlist.ports.items():
        if direction in {"output", "inout"}:
            queue.extend(graph.drivers.get(netlist.net(bit), ()))
    while queue:
        name = queue.popleft()
        if name in unit:
            continue
        unit[name] = PORTS
        for net in graph.inputs.get(name, ()):
            queue.extend(graph.drivers.get(net, ()))
    for name in netlist.instances:
        unit.setdefault(name, UNREACHED)
    return unit


# ============================================================================
# One stage
# ============================================================================
def stem(name):
    return re.sub(r"\d+", "#", name)


def listing(names, most=8):
    shown = ", ".join(sorted(names)[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def breakdown(report, stage, def_path, netlist_path, kinds, macros, pins, scan_enable):
    layout = Def(def_path)
    if layout.design is None:
        raise Unreadable(f"{def_path} has no DESIGN")
    netlist = Netlist(netlist_path, layout.design)
    report.line(stage, f"{def_path}, {netlist_path}")

    kind = {}
    for name, master, _ in layout.components:
        kind[name] = kinds.of(name)
    for name in netlist.instances:
        if name not in kind:
            kind[name] = kinds.of(name)

    # DEF against netlist
    placed = {name: (master, where) for name, master, where in layout.components}
    if len(placed) != len(layout.components):
        report.fail(f"{stage}: {def_path} names a component twice")
    from_def = [name for name, (master, _) in placed.items() if name not in netlist.instances
                and not (kind[name] in PHYSICAL_KINDS and cell_kind(master, macros) == "physical")]
    from_netlist = [name for name in netlist.instances if name not in placed]
    changed = [name for name, (master, _) in placed.items()
               if name in netlist.instances and netlist.instances[name][0] != master]
    if from_def:
        report.fail(f"{stage}: DEF components missing from the netlist ({len(from_def)}): {listing(from_def)}")
    if from_netlist:
        report.fail(f"{stage}: netlist instances missing from the DEF ({len(from_netlist)}): {listing(from_netlist)}")
    if changed:
        report.fail(f"{stage}: cells of another master in the netlist ({len(changed)}): {listing(changed)}")
    if from_def or from_netlist or changed:
        return None

    graph = Graph(netlist, pins)
    for name in scan_enable_tree(netlist, graph, pins, scan_enable):
        if kind[name] in SCAN_ENABLE_KINDS:
            kind[name] = "scan"
    unit = assign_units(netlist, graph, pins, kind)

    counts = Counter()
    areas = Counter()
    unplaced = 0
    others = defaultdict(list)
    for name, (master, where) in placed.items():
        cell = kind[name]
        group = NO_UNIT if cell_kind(master, macros) == "physical" else unit[name]
        counts[cell, group] += 1
        areas[cell, group] += macros[master][1] * macros[master][2]
        if where is None:
            unplaced += 1
        if cell == "other":
            others[stem(name)].append(name)

    total = sum(counts.values())
    physical = sum(count for (_, group), count in counts.items() if group == NO_UNIT)
    blocks = sum(count for (cell, _), count in counts.items() if cell == "macro")
    report.item(f"{total} cells, {unplaced} of them unplaced; {total - physical} without taps, edge cells and fill, "
                f"{total - physical - blocks} of them standard cells")
    print_table(report, counts, areas, netlist.module)
    for group, names in sorted(others.items()):
        report.item(f"other: {group} ({len(names)}, for example {names[0]})")
    return counts, areas


def unit_order(units, module):
    named = sorted(unit for unit in units if unit not in {module, PORTS, UNREACHED, NO_UNIT})
    return [unit for unit in [module] if unit in units] + named + [
        unit for unit in (PORTS, UNREACHED, NO_UNIT) if unit in units]


def print_table(report, counts, areas, module):
    units = unit_order({group for _, group in counts}, module)
    kinds = [cell for cell, _ in KINDS if any(counts[cell, group] for group in units)]
    width = {cell: max(len(cell), 6) for cell in kinds}
    name_width = max(len(group) for group in units + ["area, um2"]) + 1
    report.item(f"{'unit':<{name_width}}" + "".join(f" {cell:>{width[cell]}}" for cell in kinds) + f" {'total':>7} {'um2':>9}")
    for group in units:
        row = "".join(f" {counts[cell, group]:>{width[cell]}}" for cell in kinds)
        report.item(f"{group:<{name_width}}{row} {sum(counts[cell, group] for cell in kinds):>7}"
                    f" {sum(areas[cell, group] for cell in kinds):>9.1f}")
    row = "".join(f" {sum(counts[cell, group] for group in units):>{width[cell]}}" for cell in kinds)
    report.item(f"{'total':<{name_width}}{row} {sum(counts.values()):>7} {sum(areas.values()):>9.1f}")
    row = "".join(f" {sum(areas[cell, group] for group in units):>{width[cell]}.0f}" for cell in kinds)
    report.item(f"{'area, um2':<{name_width}}{row}")


def print_stages(report, stages):
    names = [stage for stage, _ in stages]
    width = {stage: max(len(stage), 8) for stage in names}
    for title, index, form in (("cells", 0, "d"), ("area, um2", 1, ".1f")):
        report.line("by stage", title)
        report.item(f"{'kind':<24}" + "".join(f" {stage:>{width[stage]}}" for stage in names))
        totals = {stage: Counter() for stage in names}
        physical = Counter()
        for stage, result in stages:
            for (cell, group), value in result[index].items():
                totals[stage][cell] += value
                physical[stage] += value if group == NO_UNIT else 0
        for cell, label in KINDS:
            if any(totals[stage][cell] for stage in names):
                report.item(f"{label:<24}" + "".join(f" {totals[stage][cell]:>{width[stage]}{form}}" for stage in names))
        report.item(f"{'total':<24}" + "".join(f" {sum(totals[stage].values()):>{width[stage]}{form}}" for stage in names))
        report.item(f"{'without taps and fill':<24}" + "".join(
            f" {sum(totals[stage].values()) - physical[stage]:>{width[stage]}{form}}" for stage in names))


# ============================================================================
# Report
# ============================================================================
def judge(report, arguments):
    kinds = Kinds(arguments.kinds)
    macros = read_macros(arguments.lef)
    pins = read_pins(arguments.lef)
    report.line("kinds", f"from {arguments.kinds}")
    for cell, label in KINDS:
        report.item(f"{cell:<10} {label}{NOTES.get(cell, '')}")
    report.line("units", "from the name, else that of the nearest register, macro or lane forward")
    results = []
    for stage, def_path, netlist_path in arguments.stage:
        try:
            result = breakdown(report, stage, def_path, netlist_path, kinds, macros, pins, arguments.scan_enable)
        except Unreadable as error:
            report.fail(f"{stage}: cannot be read: {error}")
            continue
        if result:
            results.append((stage, result))
    if len(results) > 1:
        print_stages(report, results)


def main():
    parser = argparse.ArgumentParser(description="Cells of a level's layout by kind and by unit.")
    parser.add_argument("--stage", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "NETLIST"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", required=True, help="table of instance name patterns by kind")
    parser.add_argument("--scan-enable", required=True, help="the scan enable port")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("cells by kind and unit", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
