# Top scan stitching

source flow/common.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/4_global_place.odb

set block [ord::get_db_block]

# Trace a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Order flops in columns of about 10 um, down one column and up the
# next, starting at the east or the west end
proc serpentine {flops from_east} {
  set width [ord::microns_to_dbu 10.0]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$from_east} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set down 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $columns $key]]
    if {$down} {
      set column [lreverse $column]
    }
    lappend ordered {*}$column
    set down [expr {!$down}]
  }
  return $ordered
}

# Find the pin that drives a net, through buffers
proc slice_driver {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Thread flops from a net to an output port, in place of what drove it
proc stitch {flops net output} {
  global block
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
  }

  # Remove the tie that held the output low, and any buffer between them.
  # Left in place, the buffer drove a net of the port's name, which a
  # netlist read back joins to the port as a second driver.
  while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    if {![$driver isOutputSignal]} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set next NULL
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
  if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  $output connect $net
}

# Collect the scan flops at their placed centres, by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk {lappend core_flops $flop}
    pclk {lappend apb_flops $flop}
    default {fail "[$inst getName] is clocked from neither clk nor pclk"}
  }
}
puts "[llength $core_flops] core flops, [llength $apb_flops] APB flops"

# Length of each slice chain, from the slice's own stitching report
set slice_chains {}
set report [open $::env(SLICE_CHAINS)]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+): (\d+) flops} $line -> index count]} {
    dict set slice_chains $index $count
  }
}
close $report
if {[dict size $slice_chains] != 4} {
  fail "no four chain lengths in $::env(SLICE_CHAINS)"
}

# Cut the core flops into eight segments of equal count. Chains 0 to 3
# leave the north row at slice 2, so they take the northern half of the
# flops, and chains 4 to 7 the southern half from slice 5. Within each
# half the segments are stripes from east to west.
set total [llength $core_flops]
set counts {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend counts [expr {($chain + 1) * $total / $scan_core_chains - $chain * $total / $scan_core_chains}]
}
set by_height [lsort -integer -decreasing -index 2 $core_flops]
set north_count [tcl::mathop::+ {*}[lrange $counts 0 3]]
set halves [list [lrange $by_height 0 [expr {$north_count - 1}]] [lrange $by_height $north_count end]]

set lengths {}
set out [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set half [lsort -integer -decreasing -index 1 [lindex $halves [expr {$chain / 4}]]]
  set first [tcl::mathop::+ 0 {*}[lrange $counts [expr {$chain / 4 * 4}] [expr {$chain - 1}]]]
  set stripe [lrange $half $first [expr {$first + [lindex $counts $chain] - 1}]]
  # End the segment at the side of the stripe nearer the scan output pin,
  # because in functional mode the last flop's path to the pin is timed
  set output [$block findBTerm "scan_out\[$chain\]"]
  set pin_x [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
  set stripe_x [lindex [lsort -integer -index 1 $stripe] [expr {[llength $stripe] / 2}] 1]
  set segment [serpentine $stripe [expr {$stripe_x > $pin_x}]]

  # Start where the last slice of the chain drives the scan output,
  # through any buffer that placement put on the way
  set net [$output getNet]
  set driver [slice_driver $net]
  if {![string match *u_slice/scan_out* $driver]} {
    fail "scan_out\[$chain\] is driven by $driver, not by a slice"
  }
  stitch $segment $net $output

  set length [expr {3 * [dict get $slice_chains [expr {$chain % 4}]] + [llength $segment]}]
  lappend lengths $length
  puts $out "chain $chain: $length flops, 3 slice chains and [llength $segment] top flops after $driver"
  puts "chain $chain: $length flops"
}

# Chain 8 holds the APB domain alone
set input [$block findBTerm "scan_in\[8\]"]
set net [$input getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[8\]"]
  $input connect $net
}
stitch [serpentine $apb_flops 0] $net [$block findBTerm "scan_out\[8\]"]
puts $out "chain 8: [llength $apb_flops] flops, APB domain"
puts "chain 8: [llength $apb_flops] flops"

# Hold the core chains within 10% of each other
set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1.0}]
puts $out [format "core chains differ by %.2f%%" [expr {100.0 * $spread}]]
close $out
if {$spread > $scan_balance} {
  fail [format "core chains differ by %.1f%%" [expr {100.0 * $spread}]]
}

# Check every constraint after stitching and hold the supplies
check_constrained
check_supplies

save_stage 5_scan_stitch
