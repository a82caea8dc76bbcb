# Top detailed route

source flow/common.tcl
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

# Repair hold again on the extracted wires. The routed estimates of the
# global route stage read the ingress ports' hold at FF 17 ps better than
# extraction, which left those paths at -1.8 ps.
repair_routed_hold $routed_hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules \
  [list -output_drc $violations -verbose 1 -droute_end_iter $route_passes]

# Check that every signal net has wires
check_routed

save_stage 10_route
