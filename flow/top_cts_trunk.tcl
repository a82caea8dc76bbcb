# Top core clock trunk and tap trees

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

# Give each tap a register tap beside it, which the column's top registers
# and gates hang from, while the tap itself feeds the column's two slices.
# The slices' registers lie a whole slice tree behind their pins, so the
# top's registers must come as late. Pads in front of the register tap give
# that delay on a path that all of the column's registers share, so that
# only their short leaf trees differ. Hung on the tap with the slices, the
# top's registers sat nine tree levels below it, and the early derates on
# those unshared levels doubled the hold buffers.
set register_tap_nets {}
foreach column {0 1 2} {
  set tap [$block findInst clkbuf_tap_$column]
  lassign [$tap getLocation] x y
  lappend register_tap_nets [add_trunk_buffer regtap_$column $clock_trunk_buffer \
    [lindex $tap_nets $column] [expr {$x + [[$tap getMaster] getWidth] / 2}] $y]
}

# Move every sink of the port to the nearest column: a slice's clock pin to
# the tap, a register or gate to the register tap
set moved [dict create]
foreach sink $sinks {
  set inst [$sink getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  foreach column {1 2} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $sink disconnect
  if {[[$inst getMaster] getName] eq $slice_master} {
    $sink connect [lindex $tap_nets $nearest]
    dict incr moved "$nearest slices"
  } else {
    $sink connect [lindex $register_tap_nets $nearest]
    dict incr moved "$nearest registers"
  }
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
# No clock net gets a wider rule, because the spine has no tracks to spare.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend gated_nets [[[$block findBTerm pclk] getNet] getName]
estimate_parasitics -placement
foreach nets [list $gated_nets [lmap net $register_tap_nets {$net getName}]] {
  clock_tree_synthesis -clk_nets $nets -root_buf $clock_leaf_root_buffer -buf_list $clock_buffers \
    -apply_ndr none -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
    {*}[clock_tree_bounds $clock_skew_bound $clock_slew_bound]
}

# Bring each column's top registers to its slices' registers
balance_taps -placement
