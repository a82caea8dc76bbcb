# Slice report on extracted wires

source flow/common.tcl
source flow/report.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl

# Load the final database at one corner, as sign-off times it
set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_final"}]
load_final $stage $corner

# Extract the routed wires and time them
set spef $::env(BUILD_DIR)/$stage.$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_extracted $spef

set reports $::env(BUILD_DIR)/reports

# Report the worst paths
write_final_paths $reports/${stage}_$corner

# Measure the clock at the register clock pins, banks and clock gates aside
set latencies {}
set clock_slew 0.0
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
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
set slow_nets [count_slow_nets 90.0]

# Count the register endpoints within 10 ps of a hold miss
set near_hold [count_near_hold [all_registers -data_pins] 10.0]

# Sum cells by kind, threshold and hold buffers
set summary [cell_summary]
dict with summary {}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Count the router's violations
set violations [count_router_violations $reports/route_drc.rpt]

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
puts $out "nets_over_90ps $slow_nets"
puts $out "hold_endpoints_under_10ps $near_hold"
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $area}]]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($area + $fixed_area) / $core_area}]]
puts $out "router_violations $violations"
write_hold_histogram $out {5 9 13}
close $out
puts [read [open $reports/${stage}_$corner.rpt]]
