#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_nets.py : ECO 2 net lists, wire splice and held-wire check
# ----------------------------------------------------------------------------
"""Net-level work on the routed DEF files of a metal-only ECO.

  lists BASE APPLIED NETS CELLS           the applied layout's lists against the base
  splice APPLIED ROUTED LIST OUT WIRES    wiring of the listed nets from ROUTED
  compare REFERENCE RESULT LIST           held nets and the rest of the layout equal
  spoil RESULT LIST FOLDER                bad copies of RESULT that compare fails
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - ", re.M)
WIRING = re.compile(r"\n      \+ (ROUTED|FIXED|COVER|NOSHIELD) ")
PIN_REF = re.compile(r"\( (\S+) (\S+) \)")
BLOCK = re.compile(r"^([A-Z]+) \d+ ;\n.*?^END \1\n", re.M | re.S)


# ============================================================================
# Reading
# ============================================================================
class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.nets, self.order, self.span = self.section("NETS")

    def bounds(self, name, needed=True):
        start = re.search(rf"^{name} \d+ ;\n", self.text, re.M)
        end = re.search(rf"^END {name}\n", self.text, re.M)
        if not start or not end:
            if needed:
                sys.exit(f"{self.path}: no {name} section")
            return None
        return start.end(), end.start()

    def section(self, name):
        start, end = self.bounds(name)
        body = self.text[start:end]
        starts = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
        entries, order = {}, []
        for first, last in zip(starts, starts[1:]):
            entry = body[first:last]
            net = plain(entry.split(None, 2)[1])
            if net in entries:
                sys.exit(f"{self.path}: net {net} is written twice")
            entries[net] = entry
            order.append(net)
        return entries, order, (start, end)

    def raw(self, name):
        span = self.bounds(name, needed=False)
        return None if span is None else self.text[span[0]:span[1]]

    def whole(self, name):
        """The section with its first and last lines, or ''."""
        match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", self.text, re.M | re.S)
        return match.group(0) if match else ""

    def outside_nets(self):
        """Sections other than NETS by name, and the text left around them."""
        start, end = self.span
        head = self.text[:start]
        head = head[:re.search(r"^NETS \d+ ;\n\Z", head, re.M).start()]
        text = head + self.text[end:]
        return {match.group(1): match.group(0) for match in BLOCK.finditer(text)}, BLOCK.sub("", text)

    def blockages(self):
        boxes = []
        body = self.raw("BLOCKAGES") or ""
        pattern = r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
        for match in re.finditer(pattern, body):
            layer, *corners = match.groups()
            boxes.append((layer, *map(int, corners)))
        return boxes

    def components(self):
        """Master, place and orientation of each cell, by name."""
        start, end = self.bounds("COMPONENTS")
        cells = {}
        for line in self.text[start:end].splitlines():
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            cells[plain(fields[1])] = (fields[2], place.groups() if place else None)
        return cells


def plain(name):
    """A DEF name as the database gives it, without the escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def split_entry(entry):
    """Header with the connections and rules, and the wiring (or '')."""
    match = WIRING.search(entry)
    if not match:
        return entry.rstrip().removesuffix(";").rstrip(), ""
    return entry[:match.start()], entry[match.start():]


def connections(header):
    return [(plain(cell), pin) for cell, pin in PIN_REF.findall(header.split("+", 1)[0])]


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


def via_layers(tech_lef, layout):
    """Layers of each via, from the technology LEF and the layout's VIAS."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for entry in re.findall(r"^    - .*$", layout.raw("VIAS") or "", re.M):
        via = entry.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        layers[via] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+) ", entry))
    return layers


def tcl_word(text):
    return "{" + text + "}"


# ============================================================================
# Commands
# ============================================================================
def lists(args):
    base, applied = Def(args.base), Def(args.applied)
    nets, cells = set(read_list(args.nets)), set(read_list(args.cells))
    errors = 0
    if base.components() != applied.components():
        old, new = base.components(), applied.components()
        changed = sorted(set(old) ^ set(new) | {cell for cell in old if cell in new and old[cell] != new[cell]})
        print(f"error: the applied layout adds, removes, moves or resizes {len(changed)} cells, "
              f"first {changed[:5]}")
        errors += 1

    changed_nets, pins_of = set(), {}
    for net in applied.order:
        header = split_entry(applied.nets[net])[0]
        pins = set(connections(header))
        old = set(connections(split_entry(base.nets[net])[0])) if net in base.nets else set()
        if net not in base.nets or pins != old:
            changed_nets.add(net)
            for cell, pin in pins ^ old:
                pins_of.setdefault(cell, set()).add(pin)
    removed = [net for net in base.order if net not in applied.nets]
    for net in removed:
        for cell, pin in connections(split_entry(base.nets[net])[0]):
            pins_of.setdefault(cell, set()).add(pin)
    rewired = {cell for cell in pins_of if cell != "PIN"}

    for net in sorted(changed_nets - nets):
        print(f"error: net {net} changed its pins but is not listed")
        errors += 1
    for net in sorted(set(removed) - nets):
        print(f"error: net {net} of the base is gone but not listed")
        errors += 1
    for net in sorted(nets - set(applied.nets) - set(removed)):
        print(f"error: listed net {net} is in neither layout")
        errors += 1
    for cell in sorted(rewired - cells):
        print(f"error: cell {cell} has a rewired pin but is not listed")
        errors += 1
    for cell in sorted(cells - set(applied.components())):
        print(f"error: listed cell {cell} is not in the layout")
        errors += 1
    unchanged = sorted(nets & set(applied.nets) - changed_nets)
    print(f"nets: {len(nets)} listed, {len(changed_nets)} with changed pins, {len(removed)} removed, "
          f"{len(unchanged)} listed with their pins unchanged")
    print(f"cells: {len(cells)} listed, {len(rewired)} with a changed pin, "
          f"{len([cell for cell in cells if cell.startswith('spare_')])} spares")
    if errors:
        print(f"FAIL: {errors} faults in the applied layout's lists")
        return 1
    print("PASS")
    return 0


def splice(args):
    applied, routed = Def(args.applied), Def(args.routed)
    names = [net for net in read_list(args.list) if net in applied.nets]
    errors = 0
    for section in ("COMPONENTS", "PINS", "VIAS"):
        if applied.raw(section) != routed.raw(section):
            print(f"error: the routed {section} differ from the applied ones")
            errors += 1
    if applied.order != routed.order:
        print("error: the routed DEF holds other nets, or in another order")
        errors += 1
    if errors:
        return 1

    defined = set(re.findall(r"^    - (\S+) ", applied.raw("VIAS") or "", re.M))
    with open(args.tech_lef) as handle:
        tech_vias = set(re.findall(r"^VIA (\S+)", handle.read(), re.M))
    replaced = {}
    wires = []
    for net in names:
        header, _ = split_entry(applied.nets[net])
        routed_header, wiring = split_entry(routed.nets[net])
        if routed_header != header:
            print(f"error: net {net} has other connections after routing")
            errors += 1
            continue
        if not wiring and len(connections(header)) >= 2:
            print(f"error: net {net} has no wiring after routing")
            errors += 1
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        lines = []
        for layer, taper, kind, values in paths(wiring) if wiring else []:
            if kind == "via" and values[2] not in tech_vias | defined:
                print(f"error: net {net} uses via {values[2]}, which no file defines")
                errors += 1
            if kind == "via":
                values = [*values[:2], values[2], "tech" if values[2] in tech_vias else "block"]
            lines.append(" ".join([layer, "1" if taper else "0", kind, *[v or "-" for v in values]]))
        body = "".join("\n  {" + line + "}" for line in lines)
        wires.append(f"eco_wire {tcl_word(net)} {tcl_word(rule.group(1) if rule else '')} {{{body}\n}}\n")
        replaced[net] = routed.nets[net]
    if errors:
        return 1

    # The blockages over the unused spares come from the routed layout.
    text = applied.text
    start, end = applied.span
    body = "".join(replaced.get(net, applied.nets[net]) for net in applied.order)
    text = text[:start] + body + text[end:]
    old, new = applied.whole("BLOCKAGES"), routed.whole("BLOCKAGES")
    if old:
        text = text.replace(old, new, 1)
    elif new:
        before = re.search(r"(^END [A-Z]+\n)" + re.escape(new), routed.text, re.M)
        if not before or text.count(before.group(1)) != 1:
            print("error: no place for the blockages in the spliced DEF")
            return 1
        text = text.replace(before.group(1), before.group(1) + new, 1)
    with open(args.output, "w") as handle:
        handle.write(text)
    with open(args.wires, "w") as handle:
        handle.write("".join(wires))
    print(f"spliced the wiring of {len(replaced)} nets into {args.output}")
    return 0


def compare(args):
    reference, result = Def(args.reference), Def(args.result)
    names = set(read_list(args.list))
    allowed = set(read_list(args.layers)[0].split()) if args.layers else None
    layers_of = via_layers(args.tech_lef, result) if args.tech_lef else {}

    # Cells, pins, supplies and blockages: all but the nets
    outside = 0
    ref_sections, ref_rest = reference.outside_nets()
    res_sections, res_rest = result.outside_nets()
    if args.blockages_added:
        ref_sections.pop("BLOCKAGES", None)
        res_sections.pop("BLOCKAGES", None)
    for section in sorted(set(ref_sections) | set(res_sections)):
        if ref_sections.get(section) != res_sections.get(section):
            print(f"error: the {section} differ from the reference's")
            outside += 1
    if ref_rest != res_rest:
        print("error: the outline, rows or tracks differ from the reference's")
        outside += 1

    compared = equal = missing = 0
    for net in reference.order:
        if net in names:
            continue
        if net not in result.nets:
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

    # Every layer's blockage in the reference is the keep-out, so a listed
    # net's shape in its box counts, whatever its own layer.
    boxes = sorted({box[1:] for box in reference.blockages()})
    unrouted = blocked = layered = 0
    for net in sorted(names):
        if net not in result.nets:
            continue
        header, wiring = split_entry(result.nets[net])
        if not wiring:
            if len(connections(header)) >= 2:
                print(f"error: listed net {net} has no wiring")
                unrouted += 1
            continue
        for layer, _, kind, values in paths(wiring):
            x1, y1, x2, y2 = shape_box(kind, values)
            if any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1 for bx1, by1, bx2, by2 in boxes):
                print(f"error: net {net} has a {kind} on {layer} in a blockage")
                blocked += 1
            if allowed is not None:
                used = {layer} | layers_of.get(values[2], {"?"}) if kind == "via" else {layer}
                if used - allowed:
                    print(f"error: net {net} has a {kind} on {' '.join(sorted(used - allowed))}, "
                          f"outside the signal layers")
                    layered += 1

    print(f"sections outside the nets differing: {outside}")
    print(f"held nets compared: {compared}, equal: {equal}, differing: {compared - equal}, "
          f"missing: {missing}, neither held nor listed: {len(extra)}")
    print(f"listed nets: {len(names)}, unrouted: {unrouted}, shapes in blockages: {blocked}, "
          f"shapes outside the signal layers: {layered}")
    faults = outside + (compared - equal) + missing + len(extra) + unrouted + blocked + layered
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
    header, wiring = split_entry(result.nets[listed])
    x, y = map(int, re.search(r"\( (-?\d+) (-?\d+)", wiring).groups())

    moved = re.sub(r"(\+ ROUTED \S+ (?:TAPER )?\( )(-?\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 36),
                   result.nets[held], count=1)
    high = f"\n      NEW {args.high_layer} ( {x} {y} ) ( {x + 2000} * )"
    component = re.search(r"^    - \S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) ", result.text, re.M)
    shift = (component.start(1), component.end(1), str(int(component.group(1)) + 54))
    blockage = f"BLOCKAGES 1 ;\n    - LAYER M2 RECT ( {x} {y} ) ( {x + 148} {y + 72} ) ;\nEND BLOCKAGES\n"
    cases = {
        "held_wire": ({held: moved}, None, f"held net {held} differs"),
        "held_missing": ({held: ""}, None, f"held net {held} is missing"),
        "unrouted": ({listed: header + " ;\n"}, None, f"listed net {listed} has no wiring"),
        "layer": ({listed: header + wiring.replace(" ;", high + " ;", 1)}, None,
                  f"net {listed} has a segment on {args.high_layer}, outside the signal layers"),
        "moved_cell": ({}, shift, "the COMPONENTS differ from the reference's"),
        "blockage_left": ({}, blockage, "the BLOCKAGES differ from the reference's"),
    }
    boxes = result.blockages()
    if boxes:
        _, x1, y1, x2, y2 = boxes[0]
        inside = f"\n      NEW M4 ( {(x1 + x2) // 2} {(y1 + y2) // 2} ) ( {(x1 + x2) // 2 + 2000} * )"
        cases["keepout"] = ({listed: header + wiring.replace(" ;", inside + " ;", 1)}, None,
                            f"net {listed} has a segment on M4 in a blockage")
    start, end = result.span
    for case, (changes, edit, expected) in cases.items():
        body = "".join(changes.get(net, result.nets[net]) for net in result.order)
        text = result.text[:start] + body + result.text[end:]
        if isinstance(edit, tuple):
            text = text[:edit[0]] + edit[2] + text[edit[1]:]
        elif isinstance(edit, str):
            old = result.whole("BLOCKAGES")
            if old:
                text = text.replace(old, edit, 1)
            else:
                text = text.replace("END PINS\n", "END PINS\n" + edit, 1)
        with open(f"{args.folder}/{case}.def", "w") as handle:
            handle.write(text)
        with open(f"{args.folder}/{case}.expect", "w") as handle:
            handle.write(f"error: {expected}\n")
    print(f"wrote {len(cases)} spoiled copies to {args.folder}: {' '.join(cases)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lists")
    command.add_argument("base")
    command.add_argument("applied")
    command.add_argument("nets")
    command.add_argument("cells")
    command.set_defaults(run=lists)

    command = commands.add_parser("splice")
    command.add_argument("applied")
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
    command.add_argument("--layers", help="file whose first line names the layers that listed nets may use")
    command.add_argument("--tech-lef", help="technology LEF, for the layers of each via")
    command.add_argument("--blockages-added", action="store_true",
                         help="the result's blockages may differ (the route stage's over unused spares)")
    command.set_defaults(run=compare)

    command = commands.add_parser("spoil")
    command.add_argument("result")
    command.add_argument("list")
    command.add_argument("folder")
    command.add_argument("--high-layer", default="M8", help="a layer above the signal layers")
    command.set_defaults(run=spoil)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
