# Top timing report after placement

source flow/common.tcl
source flow/report.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/6_place.odb
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# Worst paths at the slow corner, under ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/6_place_timing.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_place_hold.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_limits.rpt

# List the worst endpoints with their start and the cells between
set out [open $reports/6_place_worst.rpt w]
puts $out [format "%-10s %-6s %-50s %s" slack_ps cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_property $pin instance]]
    }
  }
  puts $out [format "%-10.1f %-6d %-50s %s" [get_property $path_end slack] [llength [lsort -unique $cells]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out

# Regions, from where the slices stand. Whatever lies between the columns
# and is not over a slice counts as a channel.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set die [$block getDieArea]
set mid_y [expr {[$die yMin] + [$die dy] / 2}]
set spine_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $mid_y ? [$box yMax] : 0}}]]
set spine_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $mid_y ? [$box yMin] : [$die yMax]}}]]

proc region {x y} {
  global slice_boxes west_edge east_edge spine_low spine_high
  if {$x < $west_edge} {
    return west
  }
  if {$x > $east_edge} {
    return east
  }
  if {$y > $spine_low && $y < $spine_high} {
    return spine
  }
  foreach box $slice_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return slice
    }
  }
  return channel
}

# Count cells by kind, threshold and region
set cells 0
set buffers 0
set slvt 0
set area 0.0
set by_region [dict create west 0 east 0 spine 0 channel 0 slice 0]
set area_by_region [dict create west 0.0 east 0.0 spine 0.0 channel 0.0 slice 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  set box [$inst getBBox]
  set where [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr by_region $where
  dict set area_by_region $where [expr {[dict get $area_by_region $where] + $cell_area}]
}

# Row area of each region, which is where cells can go
set rows_by_region [dict create west 0.0 east 0.0 spine 0.0 channel 0.0 slice 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set where [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row_area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  dict set rows_by_region $where [expr {[dict get $rows_by_region $where] + $row_area}]
}
set row_area [tcl::mathop::+ {*}[dict values $rows_by_region]]

# Nets over the B0 slew limit and hold endpoints near it
set slow_nets [count_slow_drivers 90.0]
set near_hold [count_near_hold [all_registers -data_pins] 10.0]

# Summary
set out [open $reports/6_place_timing.rpt w]
puts $out "stage 6_place, slow corner, ideal clocks, estimated wires, slice views from the routed slice"
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $out "cells $cells"
puts $out "buffers $buffers"
puts $out [format "cell_area_um2 %.1f" $area]
puts $out [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out [format "row_utilization_pct %.1f" [expr {100.0 * $area / $row_area}]]
foreach where {west spine east channel slice} {
  set rows [dict get $rows_by_region $where]
  puts $out [format "%s_cells %d area_um2 %.1f rows_um2 %.1f utilization_pct %.1f" $where \
    [dict get $by_region $where] [dict get $area_by_region $where] $rows \
    [expr {$rows > 0 ? 100.0 * [dict get $area_by_region $where] / $rows : 0.0}]]
}
puts $out "nets_over_90ps $slow_nets"
puts $out "hold_endpoints_under_10ps $near_hold"
with_output_to_variable text {report_design_area}
puts $out [string trim $text]
close $out
puts [read [open $reports/6_place_timing.rpt]]

# Fail on any top cell over a slice
if {[dict get $by_region slice]} {
  fail "[dict get $by_region slice] cells stand over the slices"
}
