# Top clock tree

source flow/common.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/top_corners.tcl
source $::env(LAYOUT_HOOKS)
source flow/top_clock_trunk.tcl
source flow/spare_cells.tcl
load_corners $::env(BUILD_DIR)/6_place.odb 0
estimate_parasitics -placement

set block [ord::get_db_block]

# Build the core clock's distribution and the trees below it
if {$clock_distribution eq "trunk"} {
  source flow/top_cts_trunk.tcl
} else {

  # Build the trees of both clocks. The slices' clock pins are sinks with
  # the insertion delay of their views, so each slice is fed early by that
  # much. No clock net gets a wider rule, because the spine has no tracks
  # to spare.
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[clock_tree_bounds $clock_skew_bound $clock_slew_bound]
}

# Delay each slice's clock pin, so that the slices' registers, which the
# tree puts 25 to 44 ps before the top's mean at SS, move towards it
if {$slice_clock_delays > 0} {
  estimate_parasitics -placement
  report_slice_skew ss
  foreach slice [get_cells -filter "ref_name == $slice_master" *] {
    set pin [get_pins [get_full_name $slice]/$slice_clock_pin]
    for {set i 0} {$i < $slice_clock_delays} {incr i} {
      set buffer [insert_buffer -buffer_cell $slice_clock_delay_cell -load_pins [list $pin] \
        -buffer_name clkdly -net_name clkdly_net]
      foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $net setSigType CLOCK
        }
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  report_slice_skew ss
}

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
  if {$scan_leaf_order eq "arrival"} {
    # Bins of clock arrival, later bins first, and the old order inside a
    # bin, so that a crossing between bins launches from a later leaf into
    # an earlier one and the chain sweeps its region once a bin
    set ranked {}
    set index 0
    dict for {leaf members} $leaves {
      set times [lmap flop $members {get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_max_rise}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend ranked [list [expr {int(floor($mean / $scan_arrival_bin))}] $index $members]
      incr index
    }
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    set order [concat {*}[lmap item $ranked {lindex $item 2}] [list $last]]
  } else {
    set order [concat {*}[dict values $leaves] [list $last]]
  }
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

# Add the spare flops now that the tree stands
insert_spare_flops

# Legalize the tree and hold the trunk where it stands
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_(trunk|tap|pad)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose
check_supplies 1
check_spares

# Report the tree and the slices against it
estimate_parasitics -placement
report_clock_skew
report_clock_latency
if {$clock_distribution eq "trunk"} {
  foreach column {0 1 2} {
    set pin [get_pins clkbuf_tap_$column/Y]
    puts [format "tap %d arrival at SS %.1f ps, slew %.1f ps" $column \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
set skew [report_slice_skew ss]
puts [format "largest skew between top and slice registers at SS %.1f ps" $skew]
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts
