# Top global placement

source flow/common.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/3_scan_swap.odb

# Place with the slices and pins fixed
global_placement -density $place_density -timing_driven
estimate_parasitics -placement

# Reach every supply pin
check_supplies
report_design_area

save_stage 4_global_place
