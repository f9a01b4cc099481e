# GDS merge

import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.environ["MERGE_DEF"]
gds_out = os.environ["MERGE_GDS"]

# Read the list of views that the finish stage wrote
views = {"tech": [], "lef": [], "gds": [], "empty": []}
with open(os.environ["MERGE_VIEWS"]) as listing:
    for line in listing:
        kind, value = line.rstrip("\n").split(" ", 1)
        views[kind].append(value)
allow_empty = re.compile(views["empty"][0])

# Read the DEF with the technology's layer map
# Every LEF is named with its full path, because the reader would
# otherwise look for them beside the DEF and drop the vias it can't find.
technology = db.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = technology.eff_path(lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in views["lef"]]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in views["gds"]]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: read {def_file}, top cell {top.name}")

# Check that every cell has its drawn layout
missing = []
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        missing.append(cell.name)
    elif cell.is_empty() and not allow_empty.search(cell.name):
        empty.append(cell.name)
if missing or empty:
    print(f"merge: no layout for {sorted(missing)}, empty {sorted(empty)}")
    sys.exit(1)
print(f"merge: {len(top.called_cells())} cells, each with its layout")

# Move the fill into the top cell
# The DEF reader puts the fill shapes in a cell of their own.
fill_cells = [layout.cell(index) for index in top.called_cells()
              if layout.cell(index).name.endswith("_DEF_FILL")]
for fill_cell in fill_cells:
    fill_instances = [inst for inst in top.each_inst() if inst.cell_index == fill_cell.cell_index()]
    for inst in fill_instances:
        inst.flatten()
    fill_cell.prune_cell()
print(f"merge: moved the fill of {len(fill_cells)} cells into the top cell")

# Write
top.name = design
layout.write(gds_out)
print(f"merge: wrote {gds_out}")
