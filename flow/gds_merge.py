# GDS merge steps shared by the levels

import re
import sys

import pya


# Read a DEF with the platform's layer map and every LEF, then empty the
# cells that the LEF views drew, keeping the DEF's vias
def read_def(tech_file, lef_files, def_file, design):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    print(f"read {def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    return layout, top


# Take the cells' layouts from the kit's GDS
def read_cells(layout, gds_files):
    for gds in gds_files.split():
        layout.read(gds)
        print(f"merged {gds}")


# Copy the design's own tree, so that the kit's unused cells are left out,
# and write it. Fail on a cell that is placed nowhere, or that has no
# layout and is not allowed to be empty, as the bank macro is.
def write_design(layout, top, design, allow_empty, out_file):
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)
    errors = 0
    allowed = re.compile(allow_empty)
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
