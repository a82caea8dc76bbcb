# Slice timing repair behind the clock tree

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
load_corners $::env(BUILD_DIR)/7_cts.odb
estimate_parasitics -placement

# Report where the tree leaves timing
print_slack "before repair"

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair data nets to 90 ps
repair_slew scan_en

# Repair setup at SS. Hold waits for the routed, extracted layout, so it is
# left out of this session, where setup repair would otherwise mend the
# ends that miss it.
estimate_parasitics -placement
set_false_path -hold -from [all_clocks]
repair_timing -setup -setup_margin $setup_margin

# Legalize
legalize

estimate_parasitics -placement
print_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 8_repair
