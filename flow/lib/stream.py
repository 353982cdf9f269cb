# ----------------------------------------------------------------------------
# stream.py : GDS of a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd tech=LYT -rd lefs='A.lef B.lef' -rd cells='C.gds'
#         -rd def_file=X.def -rd top=NAME -rd gds_file=X.gds -r stream.py
import os
import re
import sys

import pya


# ============================================================================
# DEF with its LEFs
# ============================================================================
# The technology's LEF list is replaced by absolute paths. The kit's own
# list counts from the DEF's folder, and a DEF read from elsewhere then
# loses its vias with no more than a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF reader are outlines only, and are emptied so that
# the kit's layouts take their place. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# ============================================================================
# Checks and output
# ============================================================================
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

# Each via that the DEF's wiring names must come in as a cell of its own,
# with shapes, placed in the top cell. A via whose LEF was not read is
# dropped by the reader with a warning only.
KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE",
            "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
named = set()
wiring = False
with open(def_file) as channel:
    for line in channel:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            wiring = True
        elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            wiring = False
        elif wiring:
            for name in re.findall(r"\)\s+([A-Za-z_]\w*)", line):
                if name not in KEYWORDS:
                    named.add(name)
placed = {}
for instance in stream.cell(top).each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") and not instance.cell.is_empty():
        placed[name[4:]] = placed.get(name[4:], 0) + 1
for name in sorted(named):
    if name not in placed:
        print(f"error: via {name} of the DEF's wiring is missing from the layout")
        errors += 1
print(f"vias placed in {top}: {sum(placed.values())} of {len(placed)} kinds, {len(named)} kinds named in the DEF")

if errors:
    sys.exit(1)
stream.write(gds_file)
print(f"wrote {gds_file}")
