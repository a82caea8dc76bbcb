# Data-net and clock-net slew of one level

set_thread_count $::env(CHECK_THREADS)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set data_limit $::env(DATA_LIMIT_PS)
set clock_limit $::env(CLOCK_LIMIT_PS)
puts "slew limits of $::env(SLEW_TOP), mode $mode, corner $corner"

# Stop the run, so that make stops too
proc fail {message} {
  puts "SLEW FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot run, no $name $::env($name)"
  }
}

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
read_spef $::env(SPEF)

# Hold every pin to its own limit: data pins to the revision's data-net
# limit, pins of the clock network to the limit that the tree was built for
set data_count 0
set data_over {}
set clock_count 0
set clock_over {}
set data_worst 0.0
set clock_worst 0.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq "INF" || $slew eq ""} continue
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set clocked [dict exists $clock_ports $name]
  } else {
    set clocked [sta::is_clock $pin]
  }
  if {$clocked} {
    incr clock_count
    set clock_worst [expr {max($clock_worst, $slew)}]
    if {$slew > $clock_limit} {
      lappend clock_over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  } else {
    incr data_count
    set data_worst [expr {max($data_worst, $slew)}]
    if {$slew > $data_limit} {
      lappend data_over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
if {$data_count == 0 || $clock_count == 0} {
  fail "$data_count data pins and $clock_count clock pins have a slew"
}
puts [format "data pins: %d, worst %.1f ps, %d over %s ps" $data_count $data_worst [llength $data_over] $data_limit]
puts [format "clock pins: %d, worst %.1f ps, %d over %s ps" $clock_count $clock_worst [llength $clock_over] $clock_limit]
foreach line [lrange [concat $data_over $clock_over] 0 19] {
  puts "  over: $line"
}
if {[llength $data_over] || [llength $clock_over]} {
  fail "$mode $corner: [llength $data_over] data pins over $data_limit ps, [llength $clock_over] clock pins over $clock_limit ps"
}
puts [format "SLEW PASS: %s %s data pins at most %.1f ps, clock pins at most %.1f ps" $mode $corner $data_worst $clock_worst]
