#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_drc_windows.py : DRC windows that hold ECO 2's wiring
# ----------------------------------------------------------------------------
import argparse
import glob
import hashlib
import json
import math
import os
import re

from layout_files import Def, read_macros
from report_files import Report, Unreadable, conclude

WINDOW_UM = 10.0
VIA_UM    = 0.04
POINT     = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# ============================================================================
# Layout
# ============================================================================
def read_widths(path):
    """Width of each routing layer of the technology LEF, in um."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    widths = {}
    layer = None
    routing = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if not widths:
        raise Unreadable(f"{path} gives no routing layer width")
    return widths


def die_area(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{path} has no rectangular DIEAREA")


def net_shapes(path, names, widths, units):
    """{net: [(x1, y1, x2, y2) in um]} of the named nets' routed wires and
    vias, each grown by half its layer's width, and {net: [(instance, pin)]}."""
    shapes = {name: [] for name in names}
    pins = {name: [] for name in names}
    grow_via = max(widths.values()) / 2 + VIA_UM
    section = False
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not section:
                section = re.match(r"NETS\s+\d+\s*;", text) is not None
                continue
            if text == "END NETS":
                break
            if net is None:
                if not text.startswith("- "):
                    continue
                name = text.split()[1].replace("\\", "")
                if name not in shapes:
                    continue
                net, statement = name, []
            statement.append(text)
            if text.endswith(";"):
                parse_net(" ".join(statement), net, shapes, pins, widths, units, grow_via, path)
                net = None
    if not section:
        raise Unreadable(f"{path} has no NETS section")
    return shapes, pins


def parse_net(text, net, shapes, pins, widths, units, grow_via, path):
    head, _, wiring = text.partition(" + ")
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(None, 2)[-1]):
        pins[net].append((instance.replace("\\", ""), pin))
    parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", " + " + wiring)
    for part in parts[1:]:
        part = part.split(" + ")[0].strip().rstrip(";").strip()
        if not part:
            continue
        words = part.split()
        layer = words[0]
        if layer not in widths:
            raise Unreadable(f"{path}: net {net} has wiring on {layer}, which the technology LEF does not route")
        half = widths[layer] / 2
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
        points = []
        last = None
        for x, y in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", "", part)):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if not points:
            raise Unreadable(f"{path}: net {net} has wiring that is not parsed: {part}")
        scale = 1.0 / units
        if rect:
            dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
            x, y = points[0]
            shapes[net].append(((x + dx1) * scale, (y + dy1) * scale, (x + dx2) * scale, (y + dy2) * scale))
            continue
        for start, end in zip(points, points[1:]):
            shapes[net].append((min(start[0], end[0]) * scale - half, min(start[1], end[1]) * scale - half,
                                max(start[0], end[0]) * scale + half, max(start[1], end[1]) * scale + half))
        tail = re.sub(r"\(\s*[^)]*\)", " ", part).split()[1:]
        names = [word for word in tail if word not in {"MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"}
                 and not word.isdigit()]
        if names or len(points) == 1:
            x, y = points[-1]
            shapes[net].append((x * scale - grow_via, y * scale - grow_via, x * scale + grow_via, y * scale + grow_via))


# ============================================================================
# Checked windows of a sign-off run
# ============================================================================
# The sign-off run records the count of checked windows in its DRC note
# alone. Which windows it drew is read from the clip that it wrote for each
# (drc/window<N>.gds): the routed vias of a clip lie within its window and
# a halo of about 0.6 um, so the middle of their extent names the window.
# A via that a clip keeps whole may reach past the halo, hence the margin.
# Wires and cells are kept whole too and reach far past it, so only the
# vias (V1 to V8 of the kit's layer map) are read.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
HALO_UM    = 1.0


def windows_of(folder, grid, layout_hash):
    """Windows that one sign-off run's DRC checked, and its verdict."""
    import klayout.db as kdb

    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        raise Unreadable(f"{report_path} is missing")
    with open(report_path) as stream:
        report = json.load(stream)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise Unreadable(f"{report_path} has no drc check")
    judged = [path for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    if not any(report["inputs"][path] == layout_hash for path in judged):
        raise Unreadable(f"{report_path} judged {', '.join(judged) or 'no DEF'}, not the given layout")
    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise Unreadable(f"{report_path} gives no count of checked windows")
    ran, total = (int(value) for value in counts[0].groups())
    x1, y1, width, height, columns, rows = grid
    if total != columns * rows:
        raise Unreadable(f"{report_path} counts {total} windows on the die, the grid of 10 um gives {columns * rows}")

    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(clips) != ran:
        raise Unreadable(f"{folder}/drc holds {len(clips)} window clips, the report counts {ran}")
    checked = {}
    for path in clips:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        extent = kdb.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in VIA_LAYERS and info.datatype == 0:
                extent += top.dbbox_per_layer(index)
        if extent.empty():
            raise Unreadable(f"{path} holds no routed via to place it on the grid")
        centre = extent.center()
        column = int(math.floor((centre.x - x1) / width))
        row = int(math.floor((centre.y - y1) / height))
        left, bottom = x1 + column * width, y1 + row * height
        if not (0 <= column < columns and 0 <= row < rows) or extent.left < left - HALO_UM \
                or extent.right > left + width + HALO_UM or extent.bottom < bottom - HALO_UM \
                or extent.top > bottom + height + HALO_UM:
            raise Unreadable(f"{path}: its vias span {extent}, which fits no window of the grid")
        if (column, row) in checked:
            raise Unreadable(f"{path} and {checked[(column, row)]} are the same window")
        checked[(column, row)] = path
    return set(checked), drc.get("status", "missing").upper()


# ============================================================================
# Report
# ============================================================================
def judge(report, arguments):
    layout = Def(arguments.layout)
    units = layout.units
    x1, y1, x2, y2 = (value / units for value in die_area(arguments.layout))
    columns = math.ceil((x2 - x1) / WINDOW_UM - 1e-9)
    rows = math.ceil((y2 - y1) / WINDOW_UM - 1e-9)
    width, height = (x2 - x1) / columns, (y2 - y1) / rows
    grid = (x1, y1, width, height, columns, rows)
    report.line("layout", arguments.layout)
    report.line("windows", f"{columns} x {rows} = {columns * rows} of {width:.4f} x {height:.4f} um from ({x1}, {y1}), "
                           "numbered row by row from the south-west")

    names = read_nets(arguments.nets)
    widths = read_widths(arguments.tech_lef)
    shapes, pins = net_shapes(arguments.layout, names, widths, units)
    # A net that the ECO left with a single pin keeps no wire.
    bare = sorted(name for name in names if not shapes[name] and len(pins[name]) < 2)
    if bare:
        report.line("bare", f"{len(bare)} changed nets with one pin and no wiring: {', '.join(bare)}")
    for name in sorted(name for name in names if not shapes[name] and len(pins[name]) >= 2):
        report.fail(f"net {name} of {arguments.nets} has {len(pins[name])} pins and no wiring in {arguments.layout}")

    macros = read_macros(arguments.lef)
    placed = {name: (master, where) for name, master, where in layout.components}
    used = read_used(arguments.changes)
    cells = {}
    for name in used:
        master, where = placed.get(name, (None, None))
        if where is None:
            raise Unreadable(f"the used spare {name} is not placed in {arguments.layout}")
        if master not in macros:
            raise Unreadable(f"no LEF names the master {master} of {name}")
        x, y, orient = where
        size_x, size_y = macros[master][1:]
        if orient in {"E", "W", "FE", "FW"}:
            size_x, size_y = size_y, size_x
        cells[name] = (x / units, y / units, x / units + size_x, y / units + size_y)
    report.line("wiring", f"{sum(len(found) for found in shapes.values())} shapes of {len(names)} changed nets, "
                          f"{len(used)} used spares")

    holding = {}
    for name, found in shapes.items():
        for box in found:
            for window in covered(box, grid):
                holding.setdefault(window, set()).add(name)
    for name, box in cells.items():
        for window in covered(box, grid):
            holding.setdefault(window, set()).add(name)

    with open(arguments.layout, "rb") as stream:
        layout_hash = hashlib.sha256(stream.read()).hexdigest()
    draws = []
    for number, folder in enumerate(arguments.signoff, start=1):
        try:
            checked, verdict = windows_of(folder, grid, layout_hash)
        except Unreadable as error:
            report.line(f"draw {number}", f"{folder}: cannot be read")
            report.fail(f"cannot be read: {error}")
            checked, verdict = set(), None
        draws.append((folder, checked, verdict))
        if verdict is None:
            continue
        report.line(f"draw {number}", f"{folder}: {len(checked)} windows, DRC {verdict}")
        if verdict != "PASS":
            report.fail(f"the DRC of {folder} gave {verdict}")

    unchecked = []
    report.line("table", "window  column row  x_um             y_um             draws  holding")
    for window in sorted(holding, key=lambda window: (window[1], window[0])):
        column, row = window
        by = [str(number) for number, (_, checked, _) in enumerate(draws, start=1) if window in checked]
        left = x1 + column * width
        bottom = y1 + row * height
        held = sorted(holding[window])
        report.item(f"{row * columns + column:<6}  {column:>6} {row:>3}  {left:7.3f}-{left + width:7.3f}  "
                    f"{bottom:7.3f}-{bottom + height:7.3f}  {','.join(by) or 'none':<5}  "
                    f"{', '.join(held[:3])}{' and %d more' % (len(held) - 3) if len(held) > 3 else ''}")
        if not by:
            unchecked.append(window)
    report.line("checked", f"{len(holding) - len(unchecked)} of {len(holding)} windows with ECO wiring")
    for column, row in unchecked:
        report.fail(f"window {row * columns + column} (column {column}, row {row}) holds ECO wiring and no draw checked it")


def covered(box, grid):
    x1, y1, width, height, columns, rows = grid
    first_column = max(0, int(math.floor((box[0] - x1) / width)))
    last_column = min(columns - 1, int(math.floor((box[2] - x1) / width)))
    first_row = max(0, int(math.floor((box[1] - y1) / height)))
    last_row = min(rows - 1, int(math.floor((box[3] - y1) / height)))
    return [(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)]


def read_nets(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise Unreadable(f"{path} line {number} is not parsed: {line.strip()}")
            names.append(words[0].replace("\\", ""))
    if not names:
        raise Unreadable(f"{path} lists no net")
    return names


def read_used(path):
    """Spares that a change list uses."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    used = set()
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if fields[:1] != ["instance"]:
                    raise Unreadable(f"{path} has the header {fields}, which names no instance column")
                continue
            if len(fields) != len(header):
                raise Unreadable(f"{path} line {number} is not parsed: {line.strip()}")
            if fields[0].startswith("spare_"):
                used.add(fields[0].replace("\\", ""))
    if header is None:
        raise Unreadable(f"{path} has no header line")
    return sorted(used)


def main():
    parser = argparse.ArgumentParser(description="DRC windows that hold ECO wiring, and the draws that checked them.")
    parser.add_argument("--layout", required=True, help="DEF of the ECO'd final layout")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--changes", required=True, help="change list, whose spare_ rows name the used spares")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the used spares' outlines")
    parser.add_argument("--signoff", nargs="+", required=True, help="--out folders of sign-off DRC runs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report("DRC windows with ECO 2's wiring", arguments.report)
    conclude(report, judge, arguments)


if __name__ == "__main__":
    main()
