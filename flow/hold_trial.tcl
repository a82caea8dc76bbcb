# Trial hold repair on routed estimates

source flow/common.tcl
source flow/report.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/$::env(LEVEL)_route_settings.tcl
source flow/$::env(LEVEL)_corners.tcl
load_corners $::env(BUILD_DIR)/9_global_route.odb
estimate_parasitics -global_routing
if {[info procs settle_constraints] ne ""} {
  settle_constraints -global_routing
}

# Repair hold on the routed estimates to the routed layout's margin. The
# database is not saved: the count only judges a placement or a tree
# before detailed routing.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $routed_hold_margin

# Count the new buffers by the class of the endpoint that each one feeds
set counts {}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set net [[$inst findITerm Y] getNet]
  set class other
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $before [$load getName]]} {
        set class [hold_class [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
        break
      }
      set next [[$load findITerm Y] getNet]
    }
    if {$class ne "other" || $next eq "NULL"} break
    set net $next
  }
  dict incr counts $class
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts [format "trial hold repair on routed estimates, margin %.1f ps: %d buffers, %.1f um2" \
  $routed_hold_margin $total $area]
foreach class {scan loop data other} {
  puts "  $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
