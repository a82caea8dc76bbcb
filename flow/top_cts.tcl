# Top clock tree

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/top_clock_trunk.tcl
load_corners $::env(BUILD_DIR)/6_place.odb 0
estimate_parasitics -placement

set block [ord::get_db_block]

# Find the slice columns and the spine between the rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
set die [$block getDieArea]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
set column_x {}
foreach slice $slices {
  set box [$slice getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x ni $column_x} {
    lappend column_x $x
  }
  if {[$box yMax] < $mid_y} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set column_x [lsort -integer $column_x]
set spine_y [expr {($spine_low + $spine_high) / 2}]
if {[llength $column_x] != 3} {
  fail "expected three slice columns, found [llength $column_x]"
}
set middle 1
puts [format "slice columns at x %s um, spine centre at y %.1f um" \
  [join [lmap x $column_x {format %.1f [ord::dbu_to_microns $x]}] ", "] [ord::dbu_to_microns $spine_y]]

# Collect the sinks of the core clock port before the trunk takes it
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Build the trunk: down the east port region from the pin to the spine,
# west along the spine to the middle column, then east and west to the
# outer columns with the same stage count. Each branch starts with a
# buffer beside the split, so that the split net stays short. The middle
# branch has as many stages of the same length, laid back and forth beside
# the split, so that its tap sits one step east of the column's centre.
set trunk_cells {}
set spacing $clock_trunk_spacing
set root [add_trunk_buffer trunk_root $clock_root_buffer $clock_net $pin_x \
  [expr {$pin_y - [ord::microns_to_dbu 2.0]}]]
set corner [list $pin_x $spine_y]
set split [list [lindex $column_x $middle] $spine_y]
set net [add_trunk_run trunk_down $clock_trunk_buffer $root [list $pin_x $pin_y] $corner \
  [stages_over [list $pin_x $pin_y] $corner $spacing]]
set net [add_trunk_run trunk_spine $clock_trunk_buffer $net $corner $split \
  [stages_over $corner $split $spacing]]
set branch_stages [stages_over $split [list [lindex $column_x end] $spine_y] $spacing]
set step [expr {([lindex $column_x end] - [lindex $column_x $middle]) / $branch_stages}]
set tap_nets {}
foreach column {0 1 2} {
  set branch [add_trunk_buffer trunk_branch_${column}_0 $clock_trunk_buffer $net {*}$split]
  if {$column == $middle} {
    for {set stage 1} {$stage <= $branch_stages} {incr stage} {
      set x [expr {[lindex $split 0] + ($stage % 2) * $step}]
      set branch [add_trunk_buffer trunk_branch_${column}_$stage $clock_trunk_buffer $branch $x $spine_y]
    }
  } else {
    set x [lindex $column_x $column]
    set branch [add_trunk_run trunk_branch_$column $clock_trunk_buffer $branch $split [list $x $spine_y] \
      $branch_stages]
  }
  lappend tap_nets [add_trunk_buffer tap_$column $clock_trunk_buffer $branch $x $spine_y]
}
puts "[llength $trunk_cells] trunk buffers, $branch_stages stages from the split to each tap"

# Move every sink of the port to the tap of the nearest column, so that
# each tap feeds its column's two slices and the top's registers and gates
# around it
set moved [dict create]
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach column {1 2} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $sink disconnect
  $sink connect [lindex $tap_nets $nearest]
  dict incr moved $nearest
}
dict for {column count} $moved {
  puts "tap $column: $count sinks"
}

# Legalize the trunk and hold it where it stands
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Build the subtrees behind the clock gates and the APB clock's tree first,
# then the leaf trees below the taps, which are then balanced against the
# gated subtrees' known insertion delay. Built in one pass, the gated
# subtrees were left unbalanced and the top's registers spread over 300 ps.
# The slices' clock pins are sinks with the insertion delay of their views,
# so each slice is fed early by that much. No clock net gets a wider rule,
# because the spine has no tracks to spare.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend gated_nets [[[$block findBTerm pclk] getNet] getName]
estimate_parasitics -placement
foreach nets [list $gated_nets [lmap net $tap_nets {$net getName}]] {
  clock_tree_synthesis -clk_nets $nets -root_buf $clock_leaf_root_buffer -buf_list $clock_buffers \
    -apply_ndr none -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
    {*}[clock_tree_bounds $clock_skew_bound $clock_slew_bound]
}

# Delay the earlier taps
balance_taps -placement

# Walk a chain back from its scan output through the top's flops, past any
# buffer that placement put on the way. Returns the flops in chain order,
# the net that feeds the first one, and the buffers passed.
proc chain_segment {output} {
  set flops {}
  set buffers {}
  set net [$output getNet]
  while 1 {
    set driver [driver_pin $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDF* $master]} break
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SI] getNet]
  }
  return [list $flops $net $buffers]
}

# Restitch the top's chain segments so that flops on one leaf of the tree
# follow each other. Stitched by place before the tree, neighbours in a
# chain sat on different branches, and the scan inputs took 7,400 hold
# buffers against the branches' skew and derates. Leaves follow in the
# order of their first flop in the old chain, and the last flop stays last,
# so the scan output keeps its wire.
set reordered 0
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
  lassign [chain_segment [$block findBTerm "scan_out\[$chain\]"]] flops head buffers
  if {[llength $flops] < 3} {
    fail "scan chain $chain has [llength $flops] top flops"
  }
  set last [lindex $flops end]
  set leaves {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves] [list $last]]
  set net $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  incr reordered [llength $order]

  # Remove buffers that fed nothing but the old chain
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts "chain $chain: [llength $order] top flops on [dict size $leaves] leaves"
}
puts "$reordered flops restitched by leaf"

# Legalize the tree and hold the trunk where it stands
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_(trunk|tap|pad)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
check_supplies 1

# Report the tree and the slices against it
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach column {0 1 2} {
  set pin [get_pins clkbuf_tap_$column/Y]
  puts [format "tap %d arrival at SS %.1f ps, slew %.1f ps" $column \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
set skew [report_slice_skew ss]
puts [format "largest skew between top and slice registers at SS %.1f ps" $skew]
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts
