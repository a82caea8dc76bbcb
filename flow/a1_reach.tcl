# Reach of the kit's cells for the A1 patch

source flow/common.tcl
source flow/top_settings.tcl
source flow/spare_settings.tcl
source flow/a1_settings.tcl
read_libraries

set work $::env(BUILD_DIR)/a1_reach
file mkdir $work

# Take every core cell with timing, an input and an output. The patch's
# nets are driven by spares, by the holding flops and by the register
# unit's decode, whichever cells synthesis chose there, so every output
# of the kit gets a figure.
set drivers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![llength [get_lib_cells -quiet */$name]]} continue
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs [$mterm getName]
      }
    }
    if {[llength $inputs] && [llength $outputs]} {
      dict set drivers $name [list $inputs $outputs]
    }
  }
}
puts "[dict size $drivers] cells to measure"

# Write a scratch design: each cell drives one typical input from each
# output over a wire of its own, with every input on one port. A second
# row drives two such inputs, which gives the wire that one more load
# costs.
set load_master [[ord::get_db] findMaster $spare_reach_load]
set load_pin ""
foreach mterm [$load_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
    set load_pin [$mterm getName]
    break
  }
}
set verilog [open $work/a1_reach.v w]
puts $verilog "module a1_reach (source);"
puts $verilog "  input source;"
set loads {}
set row 0
foreach count {1 2} {
  dict for {cell pins} $drivers {
    lassign $pins inputs outputs
    set connections [lmap pin $inputs {format ".%s(source)" $pin}]
    foreach pin $outputs {
      set index [llength $loads]
      puts $verilog "  wire wire_$index;"
      puts $verilog "  $spare_reach_load load_$index (.${load_pin}(wire_$index));"
      if {$count == 2} {
        puts $verilog "  $spare_reach_load extra_$index (.${load_pin}(wire_$index));"
      }
      lappend connections ".$pin\(wire_$index)"
      lappend loads [list $cell $pin $row $count]
    }
    puts $verilog "  $cell drive_$row ([join $connections {, }]);"
    incr row
  }
}
puts $verilog "endmodule"
close $verilog
read_verilog $work/a1_reach.v
link_design a1_reach

# Place each cell at the west end of a row of its own
set die_width 1200.0
set row_pitch 2.16
set die_height [expr {($row + 1) * $row_pitch}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
proc place_cell {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
for {set i 0} {$i < $row} {incr i} {
  place_cell drive_$i 1.0 [expr {$i * $row_pitch}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_input_transition $spare_reach_input_slew [get_ports source]

# Return the slew at each load with each at the given distance
proc load_slews {lengths} {
  global loads row_pitch load_pin
  set slews {}
  set index 0
  foreach load $loads length $lengths {
    place_cell load_$index [expr {1.0 + $length}] [expr {[lindex $load 2] * $row_pitch}]
    if {[lindex $load 3] == 2} {
      place_cell extra_$index [expr {1.0 + $length}] [expr {[lindex $load 2] * $row_pitch}]
    }
    incr index
  }
  estimate_parasitics -placement
  for {set index 0} {$index < [llength $loads]} {incr index} {
    lappend slews [get_property [get_pins load_$index/$load_pin] slew_max]
  }
  return $slews
}

# Halve every interval at once, on each of the patch's layers
set layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $a1_bottom_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
  if {[$layer getName] eq $a1_top_layer} break
}
set count [llength $loads]
set reach {}

# Slew with no wire, on every layer alike
set intrinsic [load_slews [lrepeat $count 0.0]]
foreach layer $layers {
  set_wire_rc -signal -layer $layer
  set low [lrepeat $count 0.0]
  set high [lrepeat $count [expr {$die_width - 10.0}]]
  for {set step 0} {$step < 24} {incr step} {
    set middle [lmap a $low b $high {expr {($a + $b) / 2.0}}]
    set index 0
    foreach slew [load_slews $middle] {
      if {$slew <= $a1_slew_limit} {
        lset low $index [lindex $middle $index]
      } else {
        lset high $index [lindex $middle $index]
      }
      incr index
    }
  }
  dict set reach $layer $low
  puts "reach on $layer found"
}

# Write the table, shortest reach over the layers, with the slew of the
# output with no wire and the wire that one fF more of load costs on that
# layer, then the capacitance of every input
set load_cap [get_property [lindex [get_lib_pins */$spare_reach_load/$load_pin] 0] capacitance]
set report $::env(BUILD_DIR)/reports/a1_reach.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# Reach at SS of each cell output: wire to one $spare_reach_load input within $a1_slew_limit ps,"
puts $out "# every input at $spare_reach_input_slew ps, shortest over the patch's layers"
puts $out [format "load %s %s %.3f" $spare_reach_load $load_pin $load_cap]
puts $out [format "%-28s %-5s %8s %-5s %7s %9s %s" cell pin reach_um layer bare_ps um_per_fF \
  [join [lmap layer $layers {format %6s $layer}] " "]]
set half [expr {$count / 2}]
for {set index 0} {$index < $half} {incr index} {
  lassign [lindex $loads $index] cell pin
  set lengths [lmap layer $layers {lindex [dict get $reach $layer] $index}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set layer [lindex $layers [lsearch -exact $lengths $shortest]]
  set loaded [lindex [dict get $reach $layer] [expr {$index + $half}]]
  puts $out [format "%-28s %-5s %8.1f %-5s %7.1f %9.2f %s" $cell $pin $shortest $layer [lindex $intrinsic $index] \
    [expr {($shortest - $loaded) / $load_cap}] [join [lmap length $lengths {format %6.1f $length}] " "]]
}
dict for {cell pins} $drivers {
  foreach pin [lindex $pins 0] {
    set lib_pin [lindex [get_lib_pins -quiet */$cell/$pin] 0]
    if {$lib_pin ne ""} {
      puts $out [format "input %s %s %.3f" $cell $pin [get_property $lib_pin capacitance]]
    }
  }
}
close $out
puts "reach of $half outputs written to $report"
