# Top clock trunk

# Return the pin that drives a net, or an empty string
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Add one trunk buffer at a point given in dbu, driven by a net. The
# buffer and its output net get different names, because sign-off's
# parasitics check lost the nets whose names were also instance names.
proc add_trunk_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clock_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output
}

# Lay a straight run of buffers from one point to another, the first one
# step from the start and the last on the end point. Returns the last net.
proc add_trunk_run {prefix master input from to stages} {
  lassign $from x1 y1
  lassign $to x2 y2
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x1 + ($x2 - $x1) * $stage / $stages}]
    set y [expr {$y1 + ($y2 - $y1) * $stage / $stages}]
    set net [add_trunk_buffer ${prefix}_$stage $master $net $x $y]
  }
  return $net
}

proc stages_over {from to spacing} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [ord::dbu_to_microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  return [expr {max(1, int(ceil($length / $spacing)))}]
}

# Return the trunk tap that a clock net hangs from, or -1
proc tap_of {net} {
  global tap_cache
  set name [$net getName]
  if {![info exists tap_cache($name)]} {
    set tap_cache($name) -1
    if {[regexp {^clock_(?:reg)?tap_(\d+)$} $name -> column]} {
      set tap_cache($name) $column
    } elseif {[set driver [driver_pin $net]] ne ""} {
      set inst [$driver getInst]
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set tap_cache($name) [tap_of [$iterm getNet]]
          break
        }
      }
    }
  }
  return $tap_cache($name)
}

# Mean arrival at SS of the top's registers behind each tap
proc tap_means {} {
  set block [ord::get_db_block]
  set sums {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $ref] || $ref eq $::slice_master} continue
    set iterm [$block findITerm [get_full_name $pin]]
    set column [tap_of [$iterm getNet]]
    dict lappend sums $column [get_property $pin arrival_max_rise]
  }
  set means {}
  foreach column [lsort [dict keys $sums]] {
    set arrivals [dict get $sums $column]
    dict set means $column [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "tap %s: %d top registers, mean arrival at SS %.1f ps" $column [llength $arrivals] \
      [dict get $means $column]]
  }
  return $means
}

# Mean arrival at SS of the registers inside each column's slices, each
# slice's clock pin arrival plus its view's mean
proc slice_means {} {
  set sums {}
  foreach cell [get_cells -filter "ref_name == $::slice_master" *] {
    set pin [get_pins [get_full_name $cell]/$::slice_clock_pin]
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict lappend sums [tap_of [$iterm getNet]] \
      [expr {[get_property $pin arrival_max_rise] + [slice_latency ss]}]
  }
  set means {}
  foreach column [lsort [dict keys $sums]] {
    set arrivals [dict get $sums $column]
    dict set means $column [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Delay the given load pins with pad buffers, one at a time, while each pad
# brings the first pin's arrival at SS nearer to an aim. Returns the pads
# added.
proc pad_loads {pins prefix aim estimate} {
  set block [ord::get_db_block]
  set first [$block findITerm [lindex $pins 0]]
  set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
  set added 0
  while {$added < $::clock_pad_limit} {
    set feed [$first getNet]
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [get_pins $pins] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_pad_${prefix}_ -net_name clock_pad_${prefix}_
    estimate_parasitics $estimate
    set padded [get_property [get_pins [lindex $pins 0]] arrival_max_rise]

    # Take the pad out again where it overshoots by more than it gains
    if {abs($padded - $aim) >= abs($arrival - $aim)} {
      set pad_net [$first getNet]
      set pad [[driver_pin $pad_net] getInst]
      foreach pin $pins {
        set iterm [$block findITerm $pin]
        $iterm disconnect
        $iterm connect $feed
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics $estimate
      break
    }
    set arrival $padded
    incr added
  }
  return $added
}

# Balance the columns with pad buffers on the given wire estimate. First
# each column's register tap is delayed until its top registers meet the
# column's slice registers, then each tap until its column meets the
# latest. Pads of an earlier balance are taken out first.
proc balance_taps {estimate} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_pad_* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics $estimate

  # Bring each column's registers and slices together, delaying whichever
  # side comes first: the register tap, or the slices' two clock pins
  set means [tap_means]
  set aims [slice_means]
  foreach column [dict keys $means] {
    if {$column < 0} continue
    set gap [expr {[dict get $aims $column] - [dict get $means $column]}]
    if {$gap > 0} {
      set pins [list clkbuf_regtap_$column/A]
      set side "register tap"
    } else {
      set pins {}
      foreach iterm [[[[$block findInst clkbuf_tap_$column] findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
          lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      set side "slice clock pins"
    }
    set start [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
    set aim [expr {$start + abs($gap)}]
    set added [pad_loads $pins reg_$column $aim $estimate]
    puts [format "tap %s: %d pad buffers at the %s, from %.1f to %.1f ps, aim %.1f ps" $column $added \
      $side $start [get_property [get_pins [lindex $pins 0]] arrival_max_rise] $aim]
  }

  # Bring the earlier columns to the latest
  set means [tap_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach column [dict keys $means] {
    if {$column < 0} continue
    set cell clkbuf_tap_$column
    set start [get_property [get_pins $cell/A] arrival_max_rise]
    set aim [expr {$start + $latest - [dict get $means $column]}]
    set added [pad_loads [list $cell/A] $column $aim $estimate]
    puts [format "tap %s: %d pad buffers at the tap, input from %.1f to %.1f ps, aim %.1f ps" \
      $column $added $start [get_property [get_pins $cell/A] arrival_max_rise] $aim]
  }
  tap_means
}
