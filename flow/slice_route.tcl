# Slice detailed route

source flow/common.tcl
source flow/report.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
source $::env(LAYOUT_HOOKS)
load_corners $::env(BUILD_DIR)/9_global_route.odb

# Take the global route's guides
read_guides $::env(BUILD_DIR)/9_global_route.guide

# Route on the tracks
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1

# Read the constraints again on the extracted wires, so that the port
# budgets count from the clock arrival of the routed tree. Read on the
# estimates of the stage before, they put the top's ingress ports 5 to
# 11 ps off at FF, and the repair left them short by as much.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
read_extracted $::env(BUILD_DIR)/10_route.spef

# Repair hold on the extracted wires
set route_options [list -output_drc $violations -verbose 1]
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
