# ----------------------------------------------------------------------------
# layout_files.py : LEF macros and DEF components, rows and blockages
# ----------------------------------------------------------------------------
import os
import re

from report_files import Unreadable

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP"}


def read_macros(paths):
    """{name: (class, width_um, height_um)} of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [None, None, None]
                elif name and words[0] == "CLASS":
                    macros[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise Unreadable(f"{path}: SIZE of {name} is not parsed: {line.strip()}")
                    macros[name][1:] = [float(match.group(1)), float(match.group(2))]
                elif name and words[:2] == ["END", name]:
                    if None in macros[name]:
                        raise Unreadable(f"{path}: {name} has no CLASS or SIZE")
                    name = None
    return {name: tuple(entry) for name, entry in macros.items()}


def read_pins(paths):
    """{macro: {pin: [direction, use]}}, bus bits under the bus name."""
    pins = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    pins[macro][pin] = [None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1]
                elif pin and words[0] == "END" and re.sub(r"\[\d+\]$", "", words[-1]) == pin:
                    if pins[macro][pin][0] is None:
                        raise Unreadable(f"{path}: pin {pin} of {macro} has no DIRECTION")
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return pins


class Def:
    """Components, rows and hard placement blockages of one DEF."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise Unreadable(f"{path} is missing")
        self.path = path
        self.units = None
        self.design = None
        self.components = []
        self.rows = []
        self.blockages = []
        declared = None
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("DESIGN "):
                        self.design = text.split()[1]
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("ROW "):
                        self.rows.append(self._row(text))
                    elif re.match(r"COMPONENTS\s+\d+\s*;", text):
                        section, declared = "COMPONENTS", int(text.split()[1])
                    elif re.match(r"BLOCKAGES\s+\d+\s*;", text):
                        section = "BLOCKAGES"
                    continue
                if text == f"END {section}":
                    if statement.strip():
                        raise Unreadable(f"{path}: unfinished {section} statement: {statement.strip()}")
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self.components.append(self._component(statement))
                else:
                    self._blockage(statement)
                statement = ""
        if self.units is None:
            raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
        if declared is None:
            raise Unreadable(f"{path} has no COMPONENTS section")
        if declared != len(self.components):
            raise Unreadable(f"{path} declares {declared} components and lists {len(self.components)}")
        if not self.rows:
            raise Unreadable(f"{path} has no ROW")

    def _row(self, text):
        match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text)
        if not match:
            raise Unreadable(f"{self.path}: row not parsed: {text}")
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        return (x, y, across, up, step_x, step_y)

    def _component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
        if not match:
            raise Unreadable(f"{self.path}: component not parsed: {statement.strip()}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        where = None
        if place:
            where = (int(place.group(2)), int(place.group(3)), place.group(4))
        return (name.replace("\\", ""), master, where)

    def _blockage(self, statement):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{self.path}: blockage not parsed: {statement.strip()}")
        if words[1] != "PLACEMENT" or "+" in words:
            return
        for match in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            self.blockages.append(tuple(int(value) for value in match.groups()))

    def core(self, macros):
        """Bounding box of the rows in database units, as OpenROAD takes the core."""
        boxes = []
        for x, y, across, up, step_x, step_y in self.rows:
            boxes.append((x, y, x + max(across - 1, 0) * step_x, y + max(up - 1, 0) * step_y))
        site_width, site_height = self.site(macros)
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes) + site_width
        y2 = max(box[3] for box in boxes) + site_height
        return (x1, y1, x2, y2)

    def site(self, macros):
        step = min(row[4] for row in self.rows if row[4] > 0)
        ys = sorted({row[1] for row in self.rows})
        heights = [upper - lower for lower, upper in zip(ys, ys[1:]) if upper > lower]
        if not heights:
            raise Unreadable(f"{self.path}: one row gives no row height")
        return step, min(heights)

    def microns2(self, value):
        return value / self.units / self.units


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


def cell_kind(master, macros):
    """'cell', 'physical' or 'block', from the LEF class."""
    if master not in macros:
        raise Unreadable(f"no LEF names the master {master}")
    kind = macros[master][0]
    if kind.startswith("BLOCK"):
        return "block"
    if kind in PHYSICAL_CLASSES:
        return "physical"
    if kind.startswith("CORE"):
        return "cell"
    raise Unreadable(f"{master} has the class {kind}, which no report counts")


def footprint(master, orientation, macros):
    width, height = macros[master][1:]
    if orientation in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return width, height
