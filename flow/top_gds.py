# Top GDS merge

import os
import re
import sys

import pya

# Read the final DEF with the platform's layer map and every LEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"read {def_file}")

# Empty the cells that the LEF views drew, keeping the DEF's vias. The
# hardened block becomes a ghost cell, so that its own GDS fills it.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.cell(block).ghost_cell = True

# Take the kit cells' layouts from the kit's GDS
for gds in gds_files.split():
    layout.read(gds)
    print(f"merged {gds}")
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

# Copy the design's own tree, so that the kit's unused cells are left out
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Fail on a cell without layout, other than the bank macro, which has none
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"no layout for {cell.name}")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"wrote {out_file} with {merged.cells()} cells")
