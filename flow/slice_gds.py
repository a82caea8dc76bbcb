# Slice GDS merge

import os
import sys

# Take the shared steps from beside this script
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_merge

# Read the final DEF and take the cells' layouts from the kit's GDS
layout, top = gds_merge.read_def(tech_file, lef_files, def_file, design)
gds_merge.read_cells(layout, gds_files)

# Write the slice, whose bank macro alone has no layout
gds_merge.write_design(layout, top, design, allow_empty, out_file)
