# ===========================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ===========================================================================

import os
import re
import sys

import pya

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# ---------------------------------------------------------------------------
# DEF with the kit's layer map
# ---------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.environ["GDS_LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{def_file} has no cell {top_name}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# The DEF reader draws each cell from its LEF. Those drawings are cleared,
# and the cells' own layouts, read over them, take their place. Vias stay
# as the DEF defines them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.startswith("via"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for cell_file in cell_files:
    layout.read(cell_file, merge)

# ---------------------------------------------------------------------------
# Pin metal
# ---------------------------------------------------------------------------

# The DEF reader puts the design's own pins on the pin datatype alone. They
# are copied to the drawn metal, so that wires of the level above that end
# on a pin meet metal of this level.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"pin shapes copied to drawn metal: {copied}")

# ---------------------------------------------------------------------------
# Top cell alone
# ---------------------------------------------------------------------------

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

empty = []
for cell in output.each_cell():
    if cell.cell_index() != output_top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA"):
        if allow_empty.match(cell.name):
            print(f"empty cell allowed: {cell.name}")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

output.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in output.each_cell())} cells")
