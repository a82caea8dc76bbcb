# Slice clock tree

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
source flow/spare_cells.tcl
source $::env(LAYOUT_HOOKS)
load_corners $::env(BUILD_DIR)/6_place.odb 0
estimate_parasitics -placement

set block [ord::get_db_block]

# Take the bank clock pins off the clock net. The tree builder would give
# the banks a tree of their own, clocked well before the registers that
# meet their read data at the output register.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set pin [$inst findITerm $bank_clock_pin]
  lappend banks $inst
  $pin disconnect
}
if {[llength $banks] != 4} {
  fail "expected four banks, found [llength $banks]"
}

# Build the tree on the registers and clock gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  {*}[clock_tree_bounds $clock_skew_bound $clock_slew_bound]

# Return the driving instance of a net, or an empty string
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net one level nearer the clock port, or an empty string at the
# port's own net
proc parent_net {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walk from a tree net up to the clock port, and return the number of
# inverting cells on the way, or -1 if a clock gate lies on it
proc path_to_root {net} {
  set inverters 0
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return -1
    }
    if {[string match *INV* $master]} {
      incr inverters
    }
    set net [parent_net $net]
    if {$net eq ""} {
      return -1
    }
  }
  return $inverters
}

# Collect the tree's leaf buffers that drive register clock pins on the
# free, ungated part of the tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {!$registers} continue
  set input [[$inst findITerm A] getNet]
  if {[path_to_root $input] != 0} continue
  lappend leaves $inst
}
puts "[llength $leaves] ungated leaf buffers"
if {![llength $leaves]} {
  fail "the tree has no ungated leaf buffer"
}

# Find the registers' mean clock arrival at SS
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] eq $bank_master} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set bank_target [expr {$register_mean - $bank_clock_lead}]
puts [format "registers' mean clock arrival %.1f ps, banks aimed at %.1f ps" $register_mean $bank_target]

# Hang each bank on the ungated register tree through two buffers, one
# beside a tree cell and one beside the bank's clock pin, just outside the
# halo. The ungated leaves lie up to 110 um from the pins, and a wire that
# long on a tree net would make that net's registers late. The first buffer
# is fed from the level of the tree, at or above the nearest leaf's input,
# that brings the bank's clock nearest its aim.
set clearance [ord::microns_to_dbu [expr {$bank_halo + 0.5}]]
set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]

# Chain relays from a bank's tap to its driver, evenly spaced, so that no
# feed wire is longer than the tree's own. Unrelayed, a 158 um feed read
# 89.8 ps at the driver's input at SS.
proc relay_feed {name tap driver feed_net} {
  global block buffer_master clock_buffer_distance
  set input [$driver findITerm A]
  $input disconnect
  set index 1
  while {[set relay [$block findInst "${name}_clock_relay_$index"]] ne "NULL"} {
    set net [[$relay findITerm Y] getNet]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $net
    incr index
  }
  lassign [$tap getLocation] tap_x tap_y
  lassign [$driver getLocation] end_x end_y
  set length [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]
  set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $clock_buffer_distance])) - 1}]
  set net $feed_net
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set relay [odb::dbInst_create $block $buffer_master "${name}_clock_relay_$index"]
    $relay setLocation [expr {round($tap_x + $share * ($end_x - $tap_x))}] \
      [expr {round($tap_y + $share * ($end_y - $tap_y))}]
    $relay setPlacementStatus PLACED
    [$relay findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_clock_feed_$index"]
    $net setSigType CLOCK
    [$relay findITerm Y] connect $net
  }
  $input connect $net
  return $count
}
foreach bank $banks {
  set name [$bank getName]
  set pin [$bank findITerm $bank_clock_pin]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Place the pin's buffer on the side that faces the column
  set driver [odb::dbInst_create $block $buffer_master "${name}_clock_driver"]
  set bank_box [$bank getBBox]
  if {$pin_x > ([$bank_box xMin] + [$bank_box xMax]) / 2} {
    set x [expr {[$bank_box xMax] + $clearance}]
  } else {
    set x [expr {[$bank_box xMin] - $clearance - [$buffer_master getWidth]}]
  }
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $pin connect $net

  # Join it to a tap buffer, which is placed at each level in turn
  set tap [odb::dbInst_create $block $buffer_master "${name}_clock_tap"]
  $tap setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block "${name}_clock_feed"]
  $feed_net setSigType CLOCK
  [$tap findITerm Y] connect $feed_net
  set input [$tap findITerm A]
  set sta_pin [get_pins "$name/$bank_clock_pin"]
  set level [[$nearest findITerm A] getNet]
  set chosen ""
  while {$level ne ""} {
    set source [driver_of $level]
    if {$source ne ""} {
      lassign [$source getLocation] x y
    } else {
      lassign [[lindex [[lindex [$level getBTerms] 0] getBPins] 0] getLocation] x y
    }
    $tap setLocation $x $y
    $input connect $level
    relay_feed $name $tap $driver $feed_net
    estimate_parasitics -placement
    set arrival [get_property $sta_pin arrival_max_rise]
    puts [format "  bank %s from %s: %.1f ps" $name [$level getName] $arrival]
    if {$chosen eq "" || abs($arrival - $bank_target) < abs($chosen_arrival - $bank_target)} {
      set chosen $level
      set chosen_place [list $x $y]
      set chosen_arrival $arrival
    }
    $input disconnect
    if {$arrival < $bank_target} break
    set level [parent_net $level]
  }
  $tap setLocation {*}$chosen_place
  $input connect $chosen
  set relays [relay_feed $name $tap $driver $feed_net]
  puts [format "bank %s fed from %s through %d relays, %.1f ps" $name [$chosen getName] $relays $chosen_arrival]
}
# Walk a chain back from its scan output, past any buffer or inverter that
# placement put on the way. Repair keeps each load's logic, so every scan
# input sees its flop's QN. Returns the flops in chain order, the net that
# feeds the first one, and the cells passed, nearest the scan input first.
proc chain_flops {output} {
  set flops {}
  set buffers {}
  set net [$output getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match SDF* $master]} break
    set flops [linsert $flops 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    set stop [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]
    fail "chain ending at [$output getName] stops at [$net getName] ($stop) after [llength $flops] flops"
  }
  return [list $flops $net $buffers]
}

# Restitch each chain so that the flops of one leaf of the tree follow each
# other, the leaves in the order of their first flop in the old chain. The
# last flop stays last, so the chain keeps its end beside the scan output.
# A step from one leaf or gated subtree to the next is an ordinary path of
# the same edge, timed and repaired for hold with the rest. Ordering the
# leaves by clock arrival instead, so that every step launched no earlier
# than it captured, saved 190 scan hold buffers but lengthened the chains'
# wires and cost more cells and 52 ps of setup.
set report [open $::env(BUILD_DIR)/reports/scan_leaves.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  lassign [chain_flops $output] flops head buffers
  set last [lindex $flops end]
  set leaves {}
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $leaves] [list $last]]

  # Thread the chain in the new order
  set net $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # Take out buffers and inverters that fed nothing but the old chain
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts "chain $chain: [llength $order] flops on [dict size $leaves] leaves"
  puts $report "chain $chain: [llength $order] flops on [dict size $leaves] leaves, from [[lindex $order 0] getName] to [$last getName]"
}
close $report

global_connect

# Add the spare flops now that the tree stands
insert_spare_flops

# Legalize the tree, the bank buffers, the restitched chains and the spare
# flops
detailed_placement
check_placement -verbose
check_supplies 1
check_spares

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

save_stage 7_cts
