# Slice detailed route

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
load_corners $::env(BUILD_DIR)/9_global_route.odb

# Take the global route's guides
read_guides $::env(BUILD_DIR)/9_global_route.guide

# Route on the tracks
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
detailed_route -output_drc $violations -verbose 1

# Check that every signal net has wires
check_routed

save_stage 10_route
