#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_nets.py : changed nets, wire splice and held-wire check
# ----------------------------------------------------------------------------
"""Net-level work on routed DEF files of the ECO.

  changed REFERENCE PLACED LIST         nets of PLACED that need routing
  splice PLACED ROUTED LIST OUT WIRES   wiring of the listed nets from ROUTED
  compare REFERENCE RESULT LIST         held nets equal, listed nets routed
  spoil RESULT LIST FOLDER              bad copies of RESULT that compare fails
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - ", re.M)
WIRING = re.compile(r"\n      \+ (ROUTED|FIXED|COVER|NOSHIELD) ")
PIN_REF = re.compile(r"\( (\S+) (\S+) \)")


# ============================================================================
# Reading
# ============================================================================
class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.nets, self.order, self.span = self.section("NETS")

    def bounds(self, name):
        start = re.search(rf"^{name} \d+ ;\n", self.text, re.M)
        end = re.search(rf"^END {name}\n", self.text, re.M)
        if not start or not end:
            sys.exit(f"{self.path}: no {name} section")
        return start.end(), end.start()

    def section(self, name):
        start, end = self.bounds(name)
        body = self.text[start:end]
        starts = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
        entries, order = {}, []
        for first, last in zip(starts, starts[1:]):
            entry = body[first:last]
            net = entry.split(None, 2)[1]
            if net in entries:
                sys.exit(f"{self.path}: net {net} is written twice")
            entries[net] = entry
            order.append(net)
        return entries, order, (start, end)

    def raw(self, name):
        start, end = self.bounds(name)
        return self.text[start:end]

    def blockages(self):
        start, end = self.bounds("BLOCKAGES")
        boxes = []
        pattern = r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for match in re.finditer(pattern, self.text[start:end]):
            layer, *corners = match.groups()
            boxes.append((layer, *map(int, corners)))
        return boxes


def split_entry(entry):
    """Header with the connections and rules, and the wiring (or '')."""
    match = WIRING.search(entry)
    if not match:
        return entry.rstrip().removesuffix(";").rstrip(), ""
    return entry[:match.start()], entry[match.start():]


def terminals(header):
    return len(PIN_REF.findall(header.split("+", 1)[0]))


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# ============================================================================
# Wiring shapes
# ============================================================================
# Each path of a net as (layer, taper, kind, values), as the router writes
# them: a segment of two points, one via, or one patch at a point.
PATH = re.compile(
    r"(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+)(?: (-?\d+))? \)"
    r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: (-?\d+))? \)| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)| (\w+))?"
)


def paths(wiring):
    found = []
    for line in wiring.strip().splitlines():
        line = line.strip().rstrip(";").strip()
        match = PATH.fullmatch(line)
        if not match:
            raise ValueError(f"unparsed wiring: {line}")
        layer, taper, x1, y1, ext1, x2, y2, ext2, *rest = match.groups()
        rect, via = rest[:4], rest[4]
        if x2 is not None:
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.append((layer, bool(taper), "segment", [x1, y1, ext1, x2, y2, ext2]))
        elif rect[0] is not None:
            found.append((layer, bool(taper), "rect", [x1, y1, *rect]))
        elif via is not None:
            found.append((layer, bool(taper), "via", [x1, y1, via]))
        else:
            raise ValueError(f"wiring path without an end: {line}")
    return found


def shape_box(kind, values, margin=100):
    """A box around a path's shape, loose by MARGIN database units."""
    if kind == "segment":
        x1, y1, _, x2, y2, _ = values
        xs, ys = (int(x1), int(x2)), (int(y1), int(y2))
        return min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    if kind == "rect":
        x, y, dx1, dy1, dx2, dy2 = map(int, values)
        return x + dx1, y + dy1, x + dx2, y + dy2
    x, y = int(values[0]), int(values[1])
    return x - margin, y - margin, x + margin, y + margin


def tcl_word(text):
    return "{" + text + "}"


# ============================================================================
# Commands
# ============================================================================
def components(layout):
    """Master, place and orientation of each cell, by name."""
    start, end = layout.bounds("COMPONENTS")
    cells = {}
    for line in layout.text[start:end].splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        cells[fields[1]] = (fields[2], place.groups() if place else None)
    return cells


def changed(args):
    reference, placed = Def(args.reference), Def(args.placed)
    old_cells, new_cells = components(reference), components(placed)
    added = [cell for cell in new_cells if cell not in old_cells]
    moved = {cell for cell in new_cells if cell in old_cells and new_cells[cell] != old_cells[cell]}
    removed_cells = [cell for cell in old_cells if cell not in new_cells]

    names = []
    counts = dict.fromkeys(("new", "connections", "moved cells", "unwired"), 0)
    stale_wiring = 0
    for net in placed.order:
        header, wiring = split_entry(placed.nets[net])
        if terminals(header) < 2:
            continue
        if net not in reference.nets:
            reason = "new"
        elif split_entry(reference.nets[net])[0] != header:
            reason = "connections"
        elif any(cell in moved for cell, _ in PIN_REF.findall(header)):
            reason = "moved cells"
        elif not wiring and not args.any_wiring:
            reason = "unwired"
        else:
            if not args.any_wiring and wiring != split_entry(reference.nets[net])[1]:
                print(f"error: net {net} is unchanged but its wiring differs")
                stale_wiring += 1
            continue
        names.append(net)
        counts[reason] += 1
    removed = [net for net in reference.order if net not in placed.nets]

    with open(args.list, "w") as handle:
        handle.writelines(f"{net}\n" for net in names)
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.writelines(f"{cell}\n" for cell in added + sorted(moved))
    print(f"cells: {len(added)} new, {len(moved)} moved or resized, {len(removed_cells)} removed")
    print(f"changed nets: {len(names)} ("
          + ", ".join(f"{count} {reason}" for reason, count in counts.items()) + f"), {len(removed)} removed")
    if stale_wiring:
        print(f"error: {stale_wiring} unchanged nets have wiring other than the reference's")
        return 1
    if not names and not args.allow_empty:
        print("error: no net to route")
        return 1
    return 0


def splice(args):
    placed, routed = Def(args.placed), Def(args.routed)
    names = read_list(args.list)
    errors = 0
    for section in ("COMPONENTS", "PINS", "VIAS"):
        if placed.raw(section) != routed.raw(section):
            print(f"error: the routed {section} differ from the placed ones")
            errors += 1
    if placed.order != routed.order:
        print("error: the routed DEF holds other nets, or in another order")
        errors += 1
    if errors:
        return 1

    defined = set(re.findall(r"^    - (\S+) ", placed.raw("VIAS"), re.M))
    with open(args.tech_lef) as handle:
        tech_vias = set(re.findall(r"^VIA (\S+)", handle.read(), re.M))
    replaced = dict()
    wires = []
    for net in names:
        header, _ = split_entry(placed.nets[net])
        routed_header, wiring = split_entry(routed.nets[net])
        if routed_header != header:
            print(f"error: net {net} has other connections after routing")
            errors += 1
            continue
        if not wiring:
            print(f"error: net {net} has no wiring after routing")
            errors += 1
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        lines = []
        for layer, taper, kind, values in paths(wiring):
            if kind == "via" and values[2] not in tech_vias | defined:
                print(f"error: net {net} uses via {values[2]}, which no file defines")
                errors += 1
            if kind == "via":
                values = [*values[:2], values[2], "tech" if values[2] in tech_vias else "block"]
            lines.append(" ".join([layer, "1" if taper else "0", kind, *[v or "-" for v in values]]))
        wires.append(f"eco_wire {tcl_word(net)} {tcl_word(rule.group(1) if rule else '')} {{\n  "
                     + "\n  ".join("{" + line + "}" for line in lines) + "\n}\n")
        replaced[net] = routed.nets[net]
    if errors:
        return 1

    start, end = placed.span
    body = "".join(replaced.get(net, placed.nets[net]) for net in placed.order)
    with open(args.output, "w") as handle:
        handle.write(placed.text[:start] + body + placed.text[end:])
    with open(args.wires, "w") as handle:
        handle.write("".join(wires))
    print(f"spliced the wiring of {len(replaced)} nets into {args.output}")
    return 0


def compare(args):
    reference, result = Def(args.reference), Def(args.result)
    names = set(read_list(args.list))
    compared = equal = missing = 0
    for net in reference.order:
        if net in names:
            continue
        if net not in result.nets:
            if not args.removed_ok:
                print(f"error: held net {net} is missing")
                missing += 1
            continue
        compared += 1
        if result.nets[net] == reference.nets[net]:
            equal += 1
        else:
            print(f"error: held net {net} differs")
    extra = [net for net in result.order if net not in reference.nets and net not in names]
    for net in extra:
        print(f"error: net {net} is neither held nor listed")

    # The keep-out is a blockage on every layer, so a listed net's shape in
    # any layer's box counts, whatever its own layer.
    boxes = sorted({box[1:] for box in result.blockages()})
    unrouted = blocked = absent = 0
    for net in sorted(names):
        if net not in result.nets:
            print(f"error: listed net {net} is missing")
            absent += 1
            continue
        header, wiring = split_entry(result.nets[net])
        if not wiring:
            if terminals(header) >= 2:
                print(f"error: listed net {net} has no wiring")
                unrouted += 1
            continue
        for layer, _, kind, values in paths(wiring):
            x1, y1, x2, y2 = shape_box(kind, values)
            if any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 for bx1, by1, bx2, by2 in boxes):
                print(f"error: net {net} has a {kind} on {layer} in a blockage")
                blocked += 1

    print(f"held nets compared: {compared}, equal: {equal}, differing: {compared - equal}, "
          f"missing: {missing}, neither held nor listed: {len(extra)}")
    print(f"listed nets: {len(names)}, absent: {absent}, unrouted: {unrouted}, "
          f"shapes in blockages: {blocked}")
    faults = (compared - equal) + missing + len(extra) + absent + unrouted + blocked
    if faults:
        print(f"FAIL: {faults} faults")
        return 1
    print("PASS")
    return 0


def spoil(args):
    result = Def(args.result)
    names = set(read_list(args.list))
    held = next(net for net in result.order if net not in names and split_entry(result.nets[net])[1])
    listed = next(net for net in result.order if net in names and split_entry(result.nets[net])[1])
    _, x1, y1, x2, y2 = result.blockages()[0]
    header, wiring = split_entry(result.nets[listed])

    moved = re.sub(r"(\+ ROUTED \S+ (?:TAPER )?\( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 36),
                   result.nets[held], count=1)
    inside = f"\n      NEW M4 ( {(x1 + x2) // 2} {(y1 + y2) // 2} ) ( {(x1 + x2) // 2 + 2000} * )"
    cases = {
        "held_wire": ({held: moved}, f"held net {re.escape(held)} differs"),
        "held_missing": ({held: ""}, f"held net {re.escape(held)} is missing"),
        "unrouted": ({listed: header + " ;\n"}, f"listed net {re.escape(listed)} has no wiring"),
        "keepout": ({listed: header + wiring.replace(" ;", inside + " ;", 1)}, f"net {re.escape(listed)} has a segment on M4 in a blockage"),
    }
    start, end = result.span
    for case, (changes, expected) in cases.items():
        body = "".join(changes.get(net, result.nets[net]) for net in result.order)
        with open(f"{args.folder}/{case}.def", "w") as handle:
            handle.write(result.text[:start] + body + result.text[end:])
        with open(f"{args.folder}/{case}.expect", "w") as handle:
            handle.write(f"error: {expected}\n")
    print(f"wrote {len(cases)} spoiled copies to {args.folder}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("changed")
    command.add_argument("reference")
    command.add_argument("placed")
    command.add_argument("list")
    command.add_argument("--cells", help="file for the names of the new, moved and resized cells")
    command.add_argument("--allow-empty", action="store_true")
    command.add_argument("--any-wiring", action="store_true",
                         help="changes by cells and connections only, whatever the wiring")
    command.set_defaults(run=changed)

    command = commands.add_parser("splice")
    command.add_argument("placed")
    command.add_argument("routed")
    command.add_argument("list")
    command.add_argument("output")
    command.add_argument("wires")
    command.add_argument("--tech-lef", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare")
    command.add_argument("reference")
    command.add_argument("result")
    command.add_argument("list")
    command.add_argument("--removed-ok", action="store_true")
    command.set_defaults(run=compare)

    command = commands.add_parser("spoil")
    command.add_argument("result")
    command.add_argument("list")
    command.add_argument("folder")
    command.set_defaults(run=spoil)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
