# Top scan flop swap

source flow/common.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/2_pdn.odb

# Replace every flop but the synchronizers by its scan twin
set kept [swap_scan_flops $sync_pattern]
puts "[llength $kept] synchronizer flops kept out of the chains: [lsort $kept]"

save_stage 3_scan_swap
