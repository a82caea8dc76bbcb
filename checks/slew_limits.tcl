# Slew of the clock network and data pins of one level

set_thread_count $::env(CHECK_THREADS)
set session "$::env(SLEW_TOP) $::env(SLEW_MODE) $::env(SLEW_CORNER)"
set data_limit $::env(DATA_LIMIT_PS)
set block_cells $::env(BLOCK_CELLS)
puts "slew of $session"

# Stop the run, so that make stops too
proc fail {message} {
  puts "SLEW FAIL: $::session, $message"
  exit 1
}

# Check the inputs
foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot run, no $name $::env($name)"
  }
}
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    fail "cannot run, no Liberty $lib"
  }
}

# Find the clock-path limit in the SDC and every file that it sources.
# The SDC is read as text, because the timer keeps the limit but has no
# command that returns it.
proc clock_path_limits {file} {
  set limits {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      lappend limits {*}[clock_path_limits $sourced]
    } elseif {[regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line]} {
      if {![regexp {^\s*set_max_transition\s+(?:-\w+\s+)*([0-9.]+)} $line -> value]} {
        fail "cannot read the limit of '[string trim $line]' in $file"
      }
      lappend limits [list $value $file]
    }
  }
  close $channel
  return $limits
}

set limits [clock_path_limits $::env(SDC)]
if {![llength $limits]} {
  fail "no set_max_transition -clock_path in $::env(SDC) or the files it sources"
}
lassign [lindex [lsort -real -index 0 $limits] 0] clock_limit limit_file
puts "clock-path limit: $clock_limit ps, from $limit_file"

# Read the level as sign-off times it
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Sort every pin with a slew into the clock network or the data paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set kinds {register 0 gate 0 bank 0 block 0 tree 0 port 0}
set clock_slews {}
set data_count 0
set data_worst 0.0
set data_over {}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "INF" || $slew eq ""} continue
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set kind [expr {[dict exists $clock_ports $name] ? "port" : ""}]
  } elseif {[get_property $pin is_hierarchical]} {
    continue
  } elseif {![sta::is_clock $pin]} {
    set kind ""
  } else {
    set instance [$pin instance]
    set cell [get_property $instance ref_name]
    if {$cell in $block_cells} {
      set kind block
    } elseif {[get_property $instance is_clock_gate]} {
      set kind gate
    } elseif {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      set kind bank
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind tree
    }
  }
  if {$kind ne ""} {
    dict incr kinds $kind
    lappend clock_slews [list $slew $name $kind]
  } else {
    incr data_count
    set data_worst [expr {max($data_worst, $slew)}]
    if {$data_limit ne "" && $slew > $data_limit} {
      lappend data_over [format "%s %.1f" $name $slew]
    }
  }
}

# Give up where the network has no registers, gates or blocks, because then
# the tree was not traced
set missing {}
foreach kind [concat register gate [expr {[llength $block_cells] ? "block" : ""}]] {
  if {[dict get $kinds $kind] == 0} {
    lappend missing $kind
  }
}
if {[llength $missing] || $data_count == 0} {
  fail "the clock network was not traced: $kinds, $data_count data pins"
}

# Report the counts and the worst clock pins
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set clock_count [llength $clock_slews]
lassign [lindex $clock_slews 0] clock_worst worst_pin
set clock_over 0
foreach entry $clock_slews {
  if {[lindex $entry 0] > $clock_limit} {
    incr clock_over
  }
}
set breakdown [join [lmap {kind count} $kinds {list $count $kind}] ", "]
puts [format "clock pins: %d (%s), worst %.1f ps, %d over %s ps" $clock_count $breakdown $clock_worst $clock_over $clock_limit]
puts "worst clock pins:"
foreach entry [lrange $clock_slews 0 9] {
  lassign $entry slew name kind
  puts [format "  %6.1f ps  %s (%s)" $slew $name $kind]
}
if {$data_limit ne ""} {
  puts [format "data pins: %d, worst %.1f ps, %d over %s ps" $data_count $data_worst [llength $data_over] $data_limit]
  foreach line [lrange $data_over 0 9] {
    puts "  over: $line"
  }
} else {
  puts [format "data pins: %d, worst %.1f ps, not held here" $data_count $data_worst]
}

# Judge the session
if {$clock_over || [llength $data_over]} {
  set verdict [format "%d clock pins over %s ps (worst %.1f ps at %s)" $clock_over $clock_limit $clock_worst $worst_pin]
  if {$data_limit ne ""} {
    append verdict [format ", %d data pins over %s ps" [llength $data_over] $data_limit]
  }
  fail $verdict
}
set verdict [format "clock pins at most %.1f ps (limit %s ps)" $clock_worst $clock_limit]
if {$data_limit ne ""} {
  append verdict [format ", data pins at most %.1f ps (limit %s ps)" $data_worst $data_limit]
}
puts "SLEW PASS: $session, $verdict"
