#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py : hand-off views read back by their tools
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import subprocess

from report_files import Report, Unreadable, conclude

SCRIPTS            = os.path.dirname(os.path.abspath(__file__))
SESSION_SECONDS    = 1800
SLACK_TOLERANCE_PS = 0.05

# ============================================================================
# What each level must show
# ============================================================================
# Pin sides and layers of each level, the first matching rule wins.
TOP_SAMPLE_INPUTS = r"tx_in\d_iq\[\d+\]|tx_in_frame|tx_in_sync"
LEVELS = {
    "dpd_top": {
        "sides": [("west", TOP_SAMPLE_INPUTS, {"M4", "M6"}),
                  ("east", r"tx_out\d_iq\[\d+\]", {"M4", "M6"}),
                  ("south", r"obs_iq\[\d+\]|fbsw_sel\[\d+\]", {"M5", "M7"}),
                  ("north", r".*", {"M5", "M7"})],
        "supply_layers": {"M8", "M9"},
        "obstructed": {"M1", "M2", "M3", "M4", "M5", "M6", "M7"},
        "timed_inputs": TOP_SAMPLE_INPUTS + r"|obs_iq\[\d+\]|hresetn"
                        r"|ahb_(hsel|haddr\[\d+\]|htrans\[1\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready)",
        "timed_outputs": r"tx_out\d_iq\[\d+\]|fbsw_sel\[\d+\]|ahb_(hrdata\[\d+\]|hreadyout|hresp|irq)",
    },
    "dpd_lane": {
        "sides": [("west", r"tx_in_iq\[\d+\]|tx_frame", {"M4"}),
                  ("east", r".*", {"M4"})],
        "supply_layers": {"M5"},
        "obstructed": {"M1", "M2", "M3", "M4", "M5"},
        "timed_inputs": r"tx_in_iq\[\d+\]|tx_frame|lane_en|tap_phase|coef_(we|arm|disarm|addr\[\d+\]|wdata\[\d+\])",
        "timed_outputs": r"tx_out_iq\[\d+\]|tap_iq\[\d+\]|coef_armed|coef_bank",
    },
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


# ============================================================================
# Tool sessions
# ============================================================================
class Session:
    """One run of a tool on a script, whose lines 'handoff: WORD ...' are its
    findings. A session that stops before 'handoff: end' found nothing."""

    def __init__(self, name, command, environment, log):
        self.name = name
        self.command = command
        self.environment = environment
        self.log = log
        self.facts = []
        self.text = []
        self.problem = None

    def run(self):
        os.makedirs(os.path.dirname(self.log), exist_ok=True)
        environment = dict(os.environ, **self.environment)
        try:
            result = subprocess.run(self.command, env=environment, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=SESSION_SECONDS)
            output, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            output, status = error.stdout or "", None
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
        except OSError as error:
            self.problem = f"{self.name}: {self.command[0]} cannot be started ({error})"
            return self
        with open(self.log, "w") as stream:
            stream.write(output)
        self.text = output.splitlines()
        self.facts = [line[len("handoff: "):].split() for line in self.text if line.startswith("handoff: ")]
        if status is None:
            self.problem = f"{self.name}: timed out after {SESSION_SECONDS} s, log in {self.log}"
        elif status != 0 or ["end"] not in self.facts:
            self.problem = f"{self.name}: the session stopped (exit {status}) before its end, log in {self.log}"
        return self

    def lines_between(self, first, last):
        inside, found = False, []
        for line in self.text:
            if line == f"handoff: {first}":
                inside = True
            elif line == f"handoff: {last}":
                inside = False
            elif inside:
                found.append(line)
        return found


def run_sessions(sessions, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(Session.run, sessions))


def timer(arguments, script):
    return ["sta", "-no_splash", "-exit", "-threads", str(arguments.threads), os.path.join(SCRIPTS, script)]


def place_and_route(arguments, script):
    return ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), os.path.join(SCRIPTS, script)]


# ============================================================================
# Reading the findings
# ============================================================================
def parse(session, report, grammar):
    """Facts by their first word, each checked against its count of words.
    A fact that the grammar does not know is a failure."""
    found = {word: [] for word in grammar}
    for fact in session.facts:
        word = fact[0]
        if word == "end":
            continue
        if word not in grammar or (grammar[word] is not None and len(fact) - 1 != grammar[word]):
            report.fail(f"{session.name}: unparsed line 'handoff: {' '.join(fact)}'")
            continue
        found[word].append(fact[1:])
    return found


def bits(names):
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def compare_sets(report, what, first_name, first, second_name, second):
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if only_first:
        report.fail(f"{what}: {len(only_first)} in {first_name} only, such as {', '.join(bits(only_first)[:3])}")
    if only_second:
        report.fail(f"{what}: {len(only_second)} in {second_name} only, such as {', '.join(bits(only_second)[:3])}")
    return not only_first and not only_second


# ============================================================================
# LEF and Liberty in place and route
# ============================================================================
def union_area(boxes):
    import klayout.db as db
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))
    region.merge()
    return region.area() / 1e6


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def judge_physical(session, report, arguments, rules):
    found = parse(session, report, {"macro": 4, "term": 3, "pin": 7, "obstruction": 6, "port": 2})
    if len(found["macro"]) != 1:
        raise Unreadable(f"{session.name}: the LEF gave {len(found['macro'])} macros")
    name, kind, width, height = found["macro"][0]
    width, height = float(width), float(height)
    report.line("LEF", f"macro {name}, class {kind}, {width:.3f} x {height:.3f} um, "
                       f"{len(found['term'])} pins, {len(found['obstruction'])} obstructions")
    if kind != "BLOCK":
        report.fail(f"LEF: macro {name} is of class {kind}, not BLOCK")

    terms = {term: (direction, use) for term, direction, use in found["term"]}
    shapes = {}
    for term, layer, layer_type, *box in found["pin"]:
        shapes.setdefault(term, []).append((layer, tuple(float(value) for value in box)))
    keepout = None
    if arguments.keepout:
        keepout = (width - arguments.keepout, 0.0, width, arguments.keepout)

    # Signal pins on their edges
    misplaced, inside_keepout = {}, []
    for term, (direction, use) in sorted(terms.items()):
        if term in SUPPLIES:
            continue
        side, layers = next((side, layers) for side, pattern, layers in rules["sides"]
                            if re.fullmatch(pattern, term))
        boxes = shapes.get(term, [])
        if not boxes:
            misplaced.setdefault((side, tuple(sorted(layers))), []).append(f"{term} with no shape")
        for layer, (x1, y1, x2, y2) in boxes:
            edge = {"west": x1 == 0.0, "east": abs(x2 - width) < 1e-6,
                    "south": y1 == 0.0, "north": abs(y2 - height) < 1e-6}[side]
            if not edge or layer not in layers:
                misplaced.setdefault((side, tuple(sorted(layers))), []).append(
                    f"{term} on {layer} at ({x1:.3f} {y1:.3f})")
            if keepout and overlaps((x1, y1, x2, y2), keepout):
                inside_keepout.append(term)
    signal_count = sum(1 for term in terms if term not in SUPPLIES)
    wrong = sum(len(names) for names in misplaced.values())
    report.line("pins", f"{signal_count} signal pins, {wrong} shapes off the plan's edges and layers")
    for (side, layers), names in sorted(misplaced.items()):
        report.fail(f"LEF: {len(names)} pin shape{'s' if len(names) != 1 else ''} off the {side} edge "
                    f"or its layers ({', '.join(layers)}), such as {names[0]}")
    if inside_keepout:
        report.fail(f"LEF: {len(inside_keepout)} pins in the keep-out, such as {inside_keepout[0]}")

    # Supply pins
    for supply, use in SUPPLIES.items():
        if supply not in terms:
            report.fail(f"LEF: no supply pin {supply}")
            continue
        layers = {layer for layer, box in shapes.get(supply, [])}
        report.line("supply", f"{supply} ({terms[supply][1]}) on {', '.join(sorted(layers)) or 'no layer'}, "
                              f"{len(shapes.get(supply, []))} shapes")
        if terms[supply][1] != use:
            report.fail(f"LEF: {supply} is of use {terms[supply][1]}, not {use}")
        if layers != rules["supply_layers"]:
            report.fail(f"LEF: {supply} is on {', '.join(sorted(layers)) or 'no layer'}, "
                        f"not {', '.join(sorted(rules['supply_layers']))}")

    # Obstructions: the die less the keep-out, on the expected routing layers
    obstructions = {}
    for layer, layer_type, *box in found["obstruction"]:
        if layer_type == "ROUTING":
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in box))
    expected_area = width * height - (arguments.keepout ** 2 if keepout else 0.0)
    report.line("obstructed", ", ".join(sorted(obstructions, key=lambda layer: int(layer[1:]))) or "no layer")
    if set(obstructions) != rules["obstructed"]:
        report.fail(f"LEF: obstructions on {', '.join(sorted(obstructions)) or 'no layer'}, "
                    f"not {', '.join(sorted(rules['obstructed']))}")
    for layer, boxes in sorted(obstructions.items()):
        area = union_area(boxes)
        if abs(area - expected_area) > 0.01:
            report.fail(f"LEF: obstruction on {layer} covers {area:.2f} um2, not {expected_area:.2f} um2")
        if keepout and any(overlaps(box, keepout) for box in boxes):
            report.fail(f"LEF: obstruction on {layer} reaches into the keep-out")
    if keepout:
        report.line("keep-out", f"({keepout[0]:.2f} {keepout[1]:.2f}) to ({keepout[2]:.2f} {keepout[3]:.2f}) um, "
                                f"free of obstructions and pins" if not any(
                                    keepout and overlaps(box, keepout) for boxes in obstructions.values()
                                    for box in boxes) else "obstructed")

    # Liberty as place and route reads it
    ports = {port for port, direction in found["port"]}
    signals = {term for term in terms if term not in SUPPLIES}
    if compare_sets(report, "pins", "the LEF", signals, "the SS Liberty in place and route", ports):
        report.line("Liberty", f"{len(ports)} ports in place and route, the same as the LEF's signal pins")
    return {"size": (width, height), "signals": signals, "shapes": shapes}


# ============================================================================
# Liberty in the timer
# ============================================================================
def judge_liberty(session, report, arguments, rules, signals):
    found = parse(session, report, {"library": 2, "port": 3, "arc": 4})
    libraries = {corner: name for corner, name in found["library"]}
    for corner in arguments.corners:
        expected = f"{arguments.level}_{corner}/{arguments.level}"
        if libraries.get(corner) != expected:
            report.fail(f"Liberty at {corner}: cell {libraries.get(corner, 'missing')}, not {expected}")
            continue
        ports = {port: direction for port_corner, port, direction in found["port"] if port_corner == corner}
        roles = {}
        for arc_corner, source, target, role in found["arc"]:
            if arc_corner == corner:
                roles.setdefault(target, set()).add(role)
        compare_sets(report, f"ports at {corner}", "the LEF", signals, "the timer's Liberty", ports)
        untimed = []
        for port, direction in sorted(ports.items()):
            if direction == "input" and re.fullmatch(rules["timed_inputs"], port):
                if not {"setup", "hold"} <= roles.get(port, set()):
                    untimed.append(f"{port} (setup and hold)")
            elif direction == "output" and re.fullmatch(rules["timed_outputs"], port):
                if "Reg_Clk_to_Q" not in roles.get(port, set()):
                    untimed.append(f"{port} (clock to output)")
        timed = sum(1 for port in ports if re.fullmatch(rules["timed_inputs"] + "|" + rules["timed_outputs"], port))
        report.line("Liberty", f"{corner}: {libraries[corner]}, {len(ports)} ports, "
                               f"{sum(1 for arc in found['arc'] if arc[0] == corner)} arcs, "
                               f"{timed - len(untimed)} of {timed} data ports timed")
        for text in untimed[:10]:
            report.fail(f"Liberty at {corner}: no arc to {text}")


# ============================================================================
# Netlist, SPEF and constraints in the timer
# ============================================================================
def judge_parasitics(session, report, arguments, mode, corner, signals):
    found = parse(session, report, {"port": 2, "constraints": 1, "annotation": 2,
                                    "unannotated": 1, "slack": 2})
    ports = {port for port, direction in found["port"]}
    if signals is not None:
        compare_sets(report, f"ports ({mode}, {corner})", "the LEF", signals, "the netlist", ports)
    noise = [line for line in session.lines_between("constraints begin", "constraints end")
             if re.match(r"(Warning|Error)", line)]
    for line in noise[:5]:
        report.fail(f"SDC {mode} at {corner}: {line}")
    if len(found["annotation"]) != 1 or len(found["slack"]) != 1:
        raise Unreadable(f"{session.name}: no annotation or slack line")
    loaded, unloaded = (int(value) for value in found["annotation"][0])
    if loaded:
        names = ", ".join(name for name, in found["unannotated"][:3])
        report.fail(f"SPEF at {corner}: {loaded} drivers of loaded nets not annotated, such as {names}")
    setup, hold = (float(value) for value in found["slack"][0])
    record = os.path.join(arguments.slacks, f"{arguments.level}.{mode}.{corner}.slack")
    if not os.path.exists(record):
        raise Unreadable(f"{record} is missing")
    with open(record) as stream:
        words = stream.read().split()
    if len(words) != 4 or words[:2] != [arguments.level, corner]:
        raise Unreadable(f"{record} is not parsed: {' '.join(words)}")
    resolved = (float(words[2]), float(words[3]))
    report.line("timer", f"{mode} at {corner}: netlist with SPEF, {loaded} loaded nets unannotated "
                         f"({unloaded} drivers with no load); "
                         f"setup {setup:+.2f} ps, hold {hold:+.2f} ps (from the source constraints: "
                         f"{resolved[0]:+.2f}, {resolved[1]:+.2f})")
    if abs(setup - resolved[0]) > SLACK_TOLERANCE_PS or abs(hold - resolved[1]) > SLACK_TOLERANCE_PS:
        report.fail(f"SDC {mode} at {corner}: slack {setup:+.2f} / {hold:+.2f} ps differs from "
                    f"{resolved[0]:+.2f} / {resolved[1]:+.2f} ps with the source constraints")


# ============================================================================
# GDS against the LEF
# ============================================================================
def layer_map(technology):
    with open(technology) as stream:
        text = stream.read()
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable(f"{technology} holds no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def judge_gds(report, arguments, physical):
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.level:
        report.fail(f"GDS: top cells {', '.join(cell.name for cell in tops)}, not {arguments.level} alone")
        return
    top = tops[0]
    box = top.dbbox()
    width, height = physical["size"]
    report.line("GDS", f"{top.name}: {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f} {box.bottom:.3f})")
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3 or box.left or box.bottom:
        report.fail(f"GDS: cell {top.name} is {box.width():.3f} x {box.height():.3f} um from "
                    f"({box.left:.3f} {box.bottom:.3f}), the LEF's SIZE {width:.3f} x {height:.3f} um")

    layers = layer_map(arguments.technology)
    texts, shapes = {}, {}
    for name in {layer for boxes in physical["shapes"].values() for layer, box in boxes}:
        for purpose, store in (("LABEL", texts), ("PIN", shapes)):
            if f"{name}.{purpose}" not in layers:
                raise Unreadable(f"the layer map has no {name}.{purpose}")
            index = layout.find_layer(*layers[f"{name}.{purpose}"])
            found = {}
            if index is not None:
                for shape in top.shapes(index).each():
                    if purpose == "LABEL" and shape.is_text():
                        place = shape.dtext.trans.disp
                        found.setdefault(shape.text_string, []).append(db.DPoint(place.x, place.y))
                    elif purpose == "PIN" and not shape.is_text():
                        found.setdefault("", []).append(shape.dbbox())
            store[name] = found

    missing = []
    for term, boxes in sorted(physical["shapes"].items()):
        seen = False
        for layer, (x1, y1, x2, y2) in boxes:
            pin_box = db.DBox(x1, y1, x2, y2)
            for point in texts.get(layer, {}).get(term, []):
                if pin_box.contains(point) and any(shape.contains(point) and shape.overlaps(pin_box)
                                                   for shape in shapes.get(layer, {}).get("", [])):
                    seen = True
                    break
            if seen:
                break
        if not seen:
            missing.append(term)
    report.line("GDS pins", f"{len(physical['shapes']) - len(missing)} of {len(physical['shapes'])} LEF pins "
                            f"have a pin shape and their label on the same layer inside the pin box")
    for term in missing[:10]:
        report.fail(f"GDS: pin {term} has no pin shape with its label inside its LEF box")


# ============================================================================
# Run
# ============================================================================
def judge(report, arguments):
    rules = LEVELS[arguments.level]
    views = os.path.join(arguments.views, arguments.level)
    expected = {"gds": arguments.gds, "lef": arguments.lef, "netlist": views + ".v"}
    for corner in arguments.corners:
        expected[f"Liberty {corner}"] = f"{views}.{corner}.lib"
        expected[f"SPEF {corner}"] = f"{views}.{corner}.spef"
        for mode in arguments.modes:
            expected[f"SDC {mode} {corner}"] = f"{views}.{mode}.{corner}.sdc"
    absent = [f"{what} ({path})" for what, path in expected.items() if not os.path.exists(path)]
    report.line("views", f"{arguments.views}, {len(expected) - len(absent)} of {len(expected)} files")
    for text in absent:
        report.fail(f"missing view: {text}")
    if absent:
        return

    logs = os.path.join(arguments.work, arguments.level)
    sessions = [Session("place and route, LEF and Liberty", place_and_route(arguments, "handoff_physical.tcl"),
                        {"HANDOFF_DESIGN": arguments.level, "HANDOFF_TECH_LEF": arguments.tech_lef,
                         "HANDOFF_LEF": arguments.lef, "HANDOFF_LIB": f"{views}.SS.lib"},
                        f"{logs}.physical.log")]
    if "liberty" in arguments.parts:
        sessions.append(Session("timer, Liberty", timer(arguments, "handoff_liberty.tcl"),
                                {"HANDOFF_DESIGN": arguments.level, "HANDOFF_CORNERS": " ".join(arguments.corners),
                                 "HANDOFF_LIB": f"{views}.CORNER.lib"}, f"{logs}.liberty.log"))
    if "parasitics" in arguments.parts:
        for mode in arguments.modes:
            for corner in arguments.corners:
                sessions.append(Session(f"timer, {mode} at {corner}", timer(arguments, "handoff_parasitics.tcl"),
                                        {"HANDOFF_DESIGN": arguments.level, "HANDOFF_CORNER": corner,
                                         "HANDOFF_LIBS": arguments.libs, "HANDOFF_NETLIST": views + ".v",
                                         "HANDOFF_SPEF": f"{views}.{corner}.spef",
                                         "HANDOFF_SDC": f"{views}.{mode}.{corner}.sdc"},
                                        f"{logs}.{mode}.{corner}.log"))

    results = {session.name: session for session in run_sessions(sessions, arguments.jobs)}
    for session in results.values():
        report.line("session", f"{session.name}: {'stopped' if session.problem else 'read'}, log in {session.log}")
        if session.problem:
            report.fail(session.problem)

    physical = None
    session = results.get("place and route, LEF and Liberty")
    if session and not session.problem:
        physical = judge_physical(session, report, arguments, rules)
    signals = physical["signals"] if physical else None
    session = results.get("timer, Liberty")
    if session and not session.problem:
        if signals is None:
            report.fail("Liberty: not compared, since the LEF was not read")
        else:
            judge_liberty(session, report, arguments, rules, signals)
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = results.get(f"timer, {mode} at {corner}")
            if session and not session.problem:
                judge_parasitics(session, report, arguments, mode, corner, signals)
    if "gds" in arguments.parts:
        if physical is None:
            report.fail("GDS: not compared, since the LEF was not read")
        else:
            judge_gds(report, arguments, physical)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--views", required=True, help="folder of the level's views")
    parser.add_argument("--lef", help="the LEF to read, by default the level's own")
    parser.add_argument("--gds", help="the GDS to read, by default the level's own")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--technology", required=True, help="layout technology file with the GDS layer map")
    parser.add_argument("--libs", required=True, help="Liberty for the netlist, CORNER standing for the corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--keepout", type=float, default=0.0, help="side of the south-east keep-out, um")
    parser.add_argument("--slacks", required=True, help="folder of the slack records of the constraints step")
    parser.add_argument("--parts", default="liberty,parasitics,gds", help="what to read besides the LEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    views = os.path.join(arguments.views, arguments.level)
    arguments.lef = arguments.lef or views + ".lef"
    arguments.gds = arguments.gds or views + ".gds"
    arguments.parts = arguments.parts.split(",")
    report = Report(f"hand-off read-back, {arguments.level}", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
