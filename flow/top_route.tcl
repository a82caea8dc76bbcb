# Top detailed route

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
load_corners $::env(BUILD_DIR)/9_global_route.odb

# Take the global route's guides
read_guides $::env(BUILD_DIR)/9_global_route.guide

# Route on the tracks. The passes are capped, because with the spine over
# capacity the violations stopped falling near 40,000 after ten passes.
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1 -droute_end_iter $route_passes

# Check that every signal net has wires
check_routed

save_stage 10_route
