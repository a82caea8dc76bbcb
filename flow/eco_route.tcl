# B0 detailed route

source flow/common.tcl
source flow/report.tcl
set level $::env(ECO_LEVEL)
source flow/${level}_settings.tcl
source flow/${level}_route_settings.tcl
source flow/${level}_corners.tcl
set round $::env(ECO_ROUND)
load_corners $::env(BUILD_DIR)/12_eco_$round.odb

# Take the guides of the incremental global route
read_guides $::env(BUILD_DIR)/12_eco_$round.guide

# Route the nets whose wires the repair removed; the others keep theirs
set violations $::env(BUILD_DIR)/reports/route_drc.rpt
set passes [expr {[info exists route_passes] ? [list -droute_end_iter $route_passes] : {}}]
detailed_route -output_drc $violations -verbose 1 {*}$passes

# Route again while violations are left, since one call may stop short of a
# clean route. At 12 threads the top's first round left 212, among them
# shorts, which stopped the next round's extraction.
set calls 1
while {[set left [count_router_violations $violations]] > 0} {
  if {$calls == 4} {
    fail "$left router violations left after $calls calls"
  }
  puts "$left router violations left, routing again"
  detailed_route -output_drc $violations -verbose 1 {*}$passes
  incr calls
}

check_routed

save_stage 13_eco_route_$round
