# Top report on extracted wires

source flow/common.tcl
source flow/report.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl

# Load the final database at one corner, as sign-off times it
set corner $::env(REPORT_CORNER)
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "11_final"}]
load_final $stage $corner

# Extract the routed wires and time them
set spef $::env(BUILD_DIR)/$stage.$corner.spef
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extraction clean
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  # Time a layout with shorts on the wires as drawn, and say so
  puts "extraction refused: $message"
  source $::env(TOP_HOOKS)
  extract_parasitics -ext_model_file $rules {*}[extraction_despite_faults]
  set extraction "with faults kept ($message)"
}
read_extracted $spef

set reports $::env(BUILD_DIR)/reports

# Report the worst paths
write_final_paths $reports/${stage}_$corner

# Compare the top's registers with the slices' own
with_output_to_variable slice_text {set slice_skew [report_slice_skew $corner]}
puts $slice_text
lassign [compare_clocks $corner] latency_low latency_mean latency_high

# Measure the slew at the top's register clock pins
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $slice_master} continue
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}

# Count the data nets over the B0 slew limit of 90 ps
set slow_nets [count_slow_nets 90.0]

# Count the register endpoints within 10 ps of a hold miss, the slices'
# inputs among them
set endpoints [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "direction == input"]]
set near_hold [count_near_hold $endpoints 10.0]

# Sum cells by kind, threshold and hold buffers
set summary [cell_summary]
dict with summary {}

# Count the router's violations
set violations [count_router_violations $reports/route_drc.rpt]

# Write the summary
set out [open $reports/${stage}_$corner.rpt w]
puts $out "stage $stage, corner $corner, extracted wires, slice views from the routed slice"
puts $out "extraction $extraction"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $out [format "register_latency_ps %.1f to %.1f, mean %.1f" $latency_low $latency_high $latency_mean]
puts $out [format "register_skew_ps %.1f" [expr {$latency_high - $latency_low}]]
puts $out [format "top_slice_skew_ps %.1f %s" $slice_skew \
  [expr {$slice_skew > $slice_skew_target ? "over the target of $slice_skew_target" : "within the target"}]]
puts $out [format "register_clock_slew_ps %.1f" $clock_slew]
puts $out "nets_over_90ps $slow_nets"
puts $out "hold_endpoints_under_10ps $near_hold"
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out "hold_buffers $hold_cells"
puts $out [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $area}]]
puts $out "router_violations $violations"
write_hold_histogram $out {5 9 13}
puts $out [string trim $slice_text]
close $out
puts [read [open $reports/${stage}_$corner.rpt]]
