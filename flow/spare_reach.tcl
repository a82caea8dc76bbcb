# Spare cell reach

source flow/common.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/spare_settings.tcl
read_libraries

set work $::env(BUILD_DIR)/spare_reach
file mkdir $work

# Write a scratch design: each spare cell drives one typical input over a
# wire, with its own inputs on one port
set types [concat $spare_gates [list flop $spare_flop]]
set cells [lsort -unique [lmap {type cell} $types {set cell}]]
set load_master [[ord::get_db] findMaster $spare_reach_load]
set load_pin ""
foreach mterm [$load_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
    lappend load_pin [$mterm getName]
  }
}
set load_pin [lindex $load_pin 0]
set verilog [open $work/spare_reach.v w]
puts $verilog "module spare_reach (source);"
puts $verilog "  input source;"
set index 0
foreach cell $cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "no cell $cell"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins ".[$mterm getName](source)"
    } else {
      lappend pins ".[$mterm getName](wire_$index)"
    }
  }
  puts $verilog "  wire wire_$index;"
  puts $verilog "  $cell drive_$index ([join $pins {, }]);"
  puts $verilog "  $spare_reach_load load_$index (.${load_pin}(wire_$index));"
  incr index
}
puts $verilog "endmodule"
close $verilog

# Give it a floorplan, each pair in a row of its own
read_verilog $work/spare_reach.v
link_design spare_reach
set die_width 1200.0
set row_pitch 2.16
set die_height [expr {($index + 1) * $row_pitch}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
set block [ord::get_db_block]
proc place_cell {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
for {set i 0} {$i < $index} {incr i} {
  place_cell drive_$i 1.0 [expr {$i * $row_pitch}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_input_transition $spare_reach_input_slew [get_ports source]

# Return the slew at each load with every load at the given distance
proc load_slews {lengths} {
  global row_pitch
  for {set i 0} {$i < [llength $lengths]} {incr i} {
    place_cell load_$i [expr {1.0 + [lindex $lengths $i]}] [expr {$i * $row_pitch}]
  }
  estimate_parasitics -placement
  set slews {}
  for {set i 0} {$i < [llength $lengths]} {incr i} {
    lappend slews [get_property [get_pins load_$i/$::load_pin] slew_max]
  }
  return $slews
}

# Halve the interval of every cell at once, on each signal layer in turn
set layers {}
set found 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $min_routing_layer} {
    set found 1
  }
  if {$found && [$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
  if {[$layer getName] eq $max_routing_layer} break
}
set reach {}
foreach layer $layers {
  set_wire_rc -signal -layer $layer
  set low [lrepeat $index 0.0]
  set high [lrepeat $index [expr {$die_width - 10.0}]]
  for {set step 0} {$step < 24} {incr step} {
    set middle [lmap a $low b $high {expr {($a + $b) / 2.0}}]
    set slews [load_slews $middle]
    for {set i 0} {$i < $index} {incr i} {
      if {[lindex $slews $i] <= $spare_reach_limit} {
        lset low $i [lindex $middle $i]
      } else {
        lset high $i [lindex $middle $i]
      }
    }
  }
  for {set i 0} {$i < $index} {incr i} {
    set cell [lindex $cells $i]
    set length [lindex $low $i]
    if {$length < 1.0} {
      fail "$cell drives no wire within $spare_reach_limit ps on $layer"
    }
    dict set reach $cell $layer $length
  }
  puts "reach on $layer found"
}

# Write the table, shortest reach over the signal layers
set report $::env(BUILD_DIR)/reports/spare_reach.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# Spare reach at SS: wire to one $spare_reach_load input within $spare_reach_limit ps,"
puts $out "# input at $spare_reach_input_slew ps, shortest over the signal layers $min_routing_layer to $max_routing_layer"
puts $out "# reach_um is the shortest, on the layer named; the other columns give each layer's"
puts $out [format "%-8s %-24s %8s %-5s %s" type cell reach_um layer [join [lmap layer $layers {format %6s $layer}] " "]]
foreach {type cell} $types {
  set lengths [dict get $reach $cell]
  set layer [lindex [lsort -real -stride 2 -index 1 $lengths] 0]
  puts $out [format "%-8s %-24s %8.1f %-5s %s" $type $cell [dict get $lengths $layer] $layer \
    [join [lmap layer $layers {format %6.1f [dict get $lengths $layer]}] " "]]
}
close $out
puts [read [open $report]]
