# Slice global placement

source flow/common.tcl
source flow/slice_settings.tcl
load_stage $::env(BUILD_DIR)/3_scan_swap.odb

# Place with the banks and pins fixed
global_placement -density $place_density -timing_driven

# Legalize, because the placer's timing repair drops its buffers where they
# serve, halos included
detailed_placement
check_placement
estimate_parasitics -placement

# Check that every supply pin is reached
check_supplies 1
report_design_area

save_stage 4_global_place
