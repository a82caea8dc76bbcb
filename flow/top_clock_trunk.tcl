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
    if {[regexp {^clock_tap_(\d+)$} $name -> column]} {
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

# Delay the earlier taps with pad buffers, one at a time, while each pad
# brings their registers' mean nearer to the latest tap's, on the given
# wire estimate. The leaf trees are built tap by tap, so their insertion
# delays differ by the registers and gates that each tap clocks, and
# routing moves them again. Pads of an earlier balance are taken out first.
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
  set means [tap_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach column [dict keys $means] {
    if {$column < 0} continue
    set tap_input [[$block findInst clkbuf_tap_$column] findITerm A]
    set arrival [get_property [get_pins clkbuf_tap_$column/A] arrival_max_rise]
    set aim [expr {$arrival + $latest - [dict get $means $column]}]
    set start $arrival
    set added 0
    while {$added < $::clock_pad_limit} {
      set feed [$tap_input getNet]
      set box [[$block findInst clkbuf_tap_$column] getBBox]
      insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [get_pins clkbuf_tap_$column/A] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clkbuf_pad_${column}_ -net_name clock_pad_${column}_
      estimate_parasitics $estimate
      set padded [get_property [get_pins clkbuf_tap_$column/A] arrival_max_rise]

      # Take the pad out again where it overshoots by more than it gains
      if {abs($padded - $aim) >= abs($arrival - $aim)} {
        set pad_net [$tap_input getNet]
        set pad [[driver_pin $pad_net] getInst]
        $tap_input disconnect
        $tap_input connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        estimate_parasitics $estimate
        break
      }
      set arrival $padded
      incr added
    }
    puts [format "tap %s: %d pad buffers, tap input from %.1f to %.1f ps, aim %.1f ps" $column $added $start \
      $arrival $aim]
  }
  tap_means
}
