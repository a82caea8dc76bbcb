# Top detailed route

source flow/common.tcl
source flow/report.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
source $::env(LAYOUT_HOOKS)
load_corners $::env(BUILD_DIR)/9_global_route.odb

# Take the global route's guides
read_guides $::env(BUILD_DIR)/9_global_route.guide

# Route on the tracks. The passes are capped, because with the spine over
# capacity the violations stopped falling near 40,000 after ten passes.
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $route_passes

# Read the constraints again on the extracted wires, so that the port
# budgets count from the clock arrival of the routed tree. Read on the
# estimates of the stage before, they put the top's ingress ports 5 to
# 11 ps off at FF, and the repair left them short by as much.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
read_extracted $::env(BUILD_DIR)/10_route.spef

# Hold the ingress inputs' paths further past the routed margin, where
# B0's target for the paths from the ports asks more than B0's cap allows
# it to add (plan, section Hold repair). The flow's session only: the
# constraints themselves stay as they are.
if {$routed_port_hold_extra > 0} {
  set ingress [get_ports {ing0_valid ing1_valid ing2_valid ing0_data[*] ing1_data[*] ing2_data[*]}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$routed_port_hold_extra}] $ingress
  puts "ingress inputs held $routed_port_hold_extra ps past the routed margin"
}

# Repair hold on the extracted wires
set route_options [list -output_drc $violations -verbose 1 -droute_end_iter $route_passes]
repair_routed_hold $routed_hold_margin $rules $route_options

# Repair slew again on the nets that routing and the hold buffers
# lengthened, and mend any hold that the new repeaters take. Slew is
# repaired 25% inside the constraints' limit where any net breaks it. With
# B0's 90 ps set as the limit for this session, a repeater placed where a
# rerouted wire went round left a 405 um net that read 226 ps at SS.
repair_routed_hold_and_slew $routed_hold_margin $rules $route_options \
  [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]

# Check that every signal net has wires
check_routed

save_stage 10_route
