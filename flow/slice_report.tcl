# Slice timing report after placement

source flow/common.tcl
source flow/report.tcl
source flow/slice_settings.tcl
load_stage $::env(BUILD_DIR)/6_place.odb
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Report the worst paths at the slow corner, under ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/6_place_timing.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_limits.rpt

# Count cells by kind and threshold, and the nets over the B0 slew limit
set cells 0
set buffers 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set slow_nets [count_slow_drivers 90.0]
set near_hold [count_near_hold [all_registers -data_pins] 10.0]

# Write the summary
set out [open $reports/6_place_timing.rpt w]
puts $out "stage 6_place, slow corner, ideal clocks, estimated wires"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out "cells $cells"
puts $out "logic_cells [expr {$cells - $buffers}]"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out "nets_over_90ps $slow_nets"
puts $out "hold_endpoints_under_10ps $near_hold"
with_output_to_variable text {report_design_area}
puts $out [string trim $text]
close $out
puts [read [open $reports/6_place_timing.rpt]]
