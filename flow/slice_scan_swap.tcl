# Slice scan flop swap

source flow/common.tcl
source flow/slice_settings.tcl
load_stage $::env(BUILD_DIR)/2_pdn.odb

# Replace every flop by its scan twin
swap_scan_flops

save_stage 3_scan_swap
