# Top global route and spine congestion

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/top_clock_trunk.tcl
load_corners $::env(BUILD_DIR)/8_repair.odb

set reports $::env(BUILD_DIR)/reports

# Route on the grid, keeping any overflow so that it can be located in the
# spine and the rows
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set congestion $reports/9_global_route_congestion.rpt
file delete $congestion
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion \
  -allow_congestion -verbose
write_global_route_segments $::env(BUILD_DIR)/9_global_route.segments

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Spine and rows, from where the slices stand
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_boxes [$inst getBBox]
  }
}
set die [$block getDieArea]
set mid_y [expr {[$die yMin] + [$die dy] / 2}]
set west_edge [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set spine_low [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $mid_y ? [$box yMax] : 0}}]]
set spine_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $mid_y ? [$box yMin] : [$die yMax]}}]]
set bands [list spine $spine_low $spine_high \
  south_row [$die yMin] $spine_low north_row $spine_high [$die yMax]]

# Cut lines across the spine every 20 um, and the horizontal tracks of
# each band
set step [ord::microns_to_dbu 20.0]
set cuts {}
for {set x [expr {$west_edge + $step / 2}]} {$x < $east_edge} {incr x $step} {
  lappend cuts $x
}
set tracks {}
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  foreach {band low high} $bands {
    set count 0
    foreach y [$grid getGridY] {
      if {$y > $low && $y < $high} {
        incr count
      }
    }
    dict set tracks $layer $band $count
  }
}

# Count the horizontal M4 and M6 wires that cross each cut in each band
set crossings {}
set file [open $::env(BUILD_DIR)/9_global_route.segments]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line x1 y1 layer x2 y2 layer2
  if {$layer ne $layer2 || $y1 != $y2 || $layer ni {M4 M6}} continue
  foreach {band low high} $bands {
    if {$y1 > $low && $y1 < $high} break
  }
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  foreach x $cuts {
    if {$left < $x && $right > $x} {
      dict incr crossings "$layer $band $x"
    }
  }
}
close $file

# Report the use of each layer at each cut
set out [open $reports/9_global_route.rpt w]
puts $out "global route with the routed slice abstracts; wires across cut lines every 20 um"
puts $out [format "%-9s %-10s %-10s %-10s %-10s %-10s %-10s" x_um spine_M4 spine_M6 south_M4 south_M6 north_M4 north_M6]
set worst {}
foreach x $cuts {
  set row [format "%-9.1f" [ord::dbu_to_microns $x]]
  foreach band {spine south_row north_row} {
    foreach layer {M4 M6} {
      set used [expr {[dict exists $crossings "$layer $band $x"] ? [dict get $crossings "$layer $band $x"] : 0}]
      set available [dict get $tracks $layer $band]
      append row [format " %-10s" "$used/$available"]
      if {$available} {
        set share [expr {100.0 * $used / $available}]
        if {![dict exists $worst "$band $layer"] || $share > [dict get $worst "$band $layer"]} {
          dict set worst "$band $layer" $share
        }
      }
    }
  }
  puts $out $row
}
dict for {key share} $worst {
  puts $out [format "highest use %s %.1f%%" $key $share]
}

# Count the overflow that the router left, by direction and band.
# Horizontal overflow lies on M2, M4 or M6.
set overflow [dict create]
set report [open $congestion]
foreach line [split [read $report] \n] {
  regexp {violation type: (\w+) congestion} $line -> direction
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2.0}]]
    foreach {band low high} $bands {
      if {$y > $low && $y < $high} break
    }
    dict incr overflow "[string tolower $direction] $band"
  }
}
close $report
foreach direction {horizontal vertical} {
  foreach band {spine south_row north_row} {
    set count [expr {[dict exists $overflow "$direction $band"] ? [dict get $overflow "$direction $band"] : 0}]
    puts $out "overflow $direction $band $count"
  }
}
close $out
puts [read [open $reports/9_global_route.rpt]]

# Repair slew and setup on the routed estimates, with scan_en and
# test_mode free while slew is repaired
estimate_parasitics -global_routing
settle_constraints -global_routing
report_slice_skew ss
if {$clock_distribution eq "trunk"} {
  balance_taps -global_routing
} else {
  upsize_clock_buffers $clock_upsize_aim $clock_buffers
  report_slice_skew ss
  even_clock_trees $clock_skew_bound $clock_slew_bound
  estimate_parasitics -global_routing
  upsize_clock_buffers $clock_upsize_aim $clock_buffers
  split_clock_nets $clock_split_aim $clock_buffers
}
report_slice_skew ss
print_slack "before repair"
repair_slew {scan_en test_mode}
repair_timing -setup -setup_margin $setup_margin

# Legalize and route the moved nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/9_global_route_incremental.rpt \
  -allow_congestion
check_supplies 1

estimate_parasitics -global_routing
print_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -corner ff
report_slice_skew ss
report_design_area

save_stage 9_global_route
write_guides $::env(BUILD_DIR)/9_global_route.guide
