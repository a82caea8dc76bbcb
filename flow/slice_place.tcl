# Slice placement with repair

source flow/common.tcl
source flow/slice_settings.tcl
source flow/spare_cells.tcl
load_stage $::env(BUILD_DIR)/5_scan_stitch.odb

# Place again around the stitched chains
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# Add the spare gates ahead of the repairs, which leave them alone
insert_spare_gates slice

# Repair slew, load and fanout, then setup under ideal clocks
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_timing -setup

# Legalize
legalize
check_spares

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage 6_place
write_verilog -remove_cells [list $tap_master] $::env(BUILD_DIR)/6_place.v
