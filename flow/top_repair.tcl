# Top timing repair behind the clock tree

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
load_corners $::env(BUILD_DIR)/7_cts.odb
estimate_parasitics -placement
settle_constraints -placement

# Report where the tree leaves timing
print_slack "before repair"

# Buffer the ports, so that no port meets logic directly. The timing
# repair at global route removed the buffers of rst_n and presetn, which
# feed a synchronizer's first flop, so every port buffer is kept.
buffer_ports -inputs -outputs
keep_port_buffers

# Repair data nets to 90 ps
repair_slew {scan_en test_mode}

# Repair setup at SS. Hold waits for the routed, extracted layout, but
# setup repair still mends the ends that miss hold outright. Leaving those
# too for the routed repair cost 755 more hold buffers there.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legalize
legalize

estimate_parasitics -placement
print_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -corner ff
report_slice_skew ss
report_design_area

save_stage 8_repair
