# Top fill and final database

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
load_corners $::env(BUILD_DIR)/10_route.odb

# Fill every gap in the rows, taps kept
filler_placement $filler_cells
check_placement -verbose

# Join every new supply pin, and check the grid
global_connect
check_supplies 1

# Write the database and DEF before any extraction, which drops the
# router's patches
save_stage 11_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(BUILD_DIR)/11_final.v
