# Slice report on extracted wires

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl

# Load the final database at one corner, as sign-off times it
set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_final"}]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [expr {$corner eq "ff" ? $::env(FF_LIB_FILES) : $::env(LIB_FILES)}] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$stage.odb

# Extract the routed wires. The constraints are read once the parasitics
# stand and the parasitics again after them, because the port budgets are
# placed on the mean clock arrival that the wires give.
set spef $::env(BUILD_DIR)/$stage.$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_$corner.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_$corner.limits.rpt
report_clock_skew > $reports/${stage}_$corner.skew.rpt

# Measure the clock at the register clock pins, banks and clock gates aside
set latencies {}
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {$cell eq $bank_master || [string match ICG* $cell]} continue
  lappend latencies [get_property $pin arrival_max_rise]
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set latency_low [tcl::mathfunc::min {*}$latencies]
set latency_high [tcl::mathfunc::max {*}$latencies]
set bank_latencies {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" *] -filter "name == $bank_clock_pin"] {
  lappend bank_latencies [format %.1f [get_property $pin arrival_max_rise]]
}

# Count the data nets over the B0 slew limit of 90 ps
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "INF" && $slew > 90.0} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set slow_nets [get_full_name $net] 1
    }
  }
}

# Count the register endpoints within 10 ps of a hold miss
set near_hold 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 10.0} {
    incr near_hold
  }
}

# Sum cells by kind, threshold and hold buffers
set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$name in $filler_cells} continue
  if {[$master isBlock] || $name eq $tap_master} {
    set fixed_area [expr {$fixed_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Count the router's violations
set violations 0
set drc_file [open $reports/route_drc.rpt]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_file

# Write the summary
set out [open $reports/${stage}_$corner.rpt w]
puts $out "stage $stage, corner $corner, extracted wires"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $out [format "register_latency_ps %.1f to %.1f" $latency_low $latency_high]
puts $out [format "register_skew_ps %.1f" [expr {$latency_high - $latency_low}]]
puts $out "bank_latency_ps $bank_latencies"
puts $out [format "register_clock_slew_ps %.1f" $clock_slew]
puts $out "nets_over_90ps [dict size $slow_nets]"
puts $out "hold_endpoints_under_10ps $near_hold"
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $area}]]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $fixed_area) / $core_area}]]
puts $out "router_violations $violations"
close $out
puts [read [open $reports/${stage}_$corner.rpt]]
