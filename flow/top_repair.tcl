# Top timing repair behind the clock tree

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
load_corners $::env(BUILD_DIR)/7_cts.odb
estimate_parasitics -placement
settle_constraints -placement

# Report where the tree leaves timing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair data nets to 90 ps. The case analysis on scan_en and test_mode is
# lifted for this step alone, because repair leaves a net under case
# analysis unbuffered, and scan_en reaches every flop.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at SS, then hold at SS and FF
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -corner ff
report_slice_skew ss
report_design_area

save_stage 8_repair
