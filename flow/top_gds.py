# Top GDS merge

import os
import re
import sys

import pya

# Take the shared steps from beside this script
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_merge

# Read the final DEF. The hardened block becomes a ghost cell, so that its
# own GDS fills it.
layout, top = gds_merge.read_def(tech_file, lef_files, def_file, design)
layout.cell(block).ghost_cell = True

# Take the kit cells' layouts from the kit's GDS
gds_merge.read_cells(layout, gds_files)
kit_cells = {cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.name != block
             and not cell.name.startswith("VIA_")}

# Rename the block's own cells other than its top and its macros, its vias
# among them, because the top's DEF vias may carry the same names with
# other shapes
allowed = re.compile(allow_empty)
block_layout = pya.Layout()
block_layout.read(block_gds)
renamed = 0
for cell in block_layout.each_cell():
    if cell.name != block and cell.name not in kit_cells and not allowed.match(cell.name):
        cell.name = f"{block}_{cell.name}"
        renamed += 1
staged = os.path.join(os.path.dirname(out_file), f"{block}_staged.gds")
block_layout.write(staged)
print(f"renamed {renamed} cells of {block_gds}")

# Fill the ghost from the block's GDS. Kit cells that are already there are
# skipped, so that no shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(staged, block_options)
os.remove(staged)
if layout.cell(block).is_empty():
    print(f"{block} is still empty after reading {block_gds}")
    sys.exit(1)
print(f"merged {block_gds}")

# Write the top, whose slices' banks alone have no layout
gds_merge.write_design(layout, top, design, allow_empty, out_file)
