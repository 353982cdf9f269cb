# ----------------------------------------------------------------------------
# top_stream.py : top GDS merged with cell, lane and via layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd tech=LYT -rd lefs='A.lef B.lef' -rd cells='C.gds'
#         -rd blocks='L.gds' -rd def_file=X.def -rd top=NAME -rd empty=REGEX
#         -rd gds_file=X.gds -r top_stream.py
import os
import re
import sys

import pya


# ============================================================================
# Routed DEF
# ============================================================================
# LEF paths are made absolute, since the kit's technology file counts them
# from the DEF's folder and a DEF from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# ============================================================================
# Cell layouts
# ============================================================================
# The DEF reader leaves outlines of the cells, which are cleared so that the
# GDS files fill them in: the kit's cells, then each hardened block. Macros
# that have no layout (the SRAMs) stay empty cells, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# A block's GDS holds its own copies of the kit's cells and of the vias,
# which would add a second set of shapes to each cell of the same name. Its
# cells replace those instead, and they are equal to the kit's.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# ============================================================================
# Checks
# ============================================================================
blank = re.compile(empty) if empty else None
errors = 0
for cell in stream.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not (blank and blank.fullmatch(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

placed = {}
for instance in stream.cell(top).each_inst():
    name = instance.cell.name
    kind = "via" if name.startswith("VIA") else name
    placed[kind] = placed.get(kind, 0) + 1
print(f"vias placed in {top}: {placed.get('via', 0)}")
for name in sorted(placed):
    if name != "via" and not name.endswith(("_R", "_L", "_SL")):
        cell = stream.cell(name)
        print(f"block {name}: {placed[name]} placed, {cell.child_instances()} instances, "
              f"{'empty' if cell.is_empty() else 'drawn'}")
if placed.get("via", 0) == 0:
    print("error: the layout has no via, so the LEF vias were not found")
    errors += 1

if errors:
    sys.exit(1)
stream.write(gds_file)
print(f"wrote {gds_file}")
