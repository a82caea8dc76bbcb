# A1 record of the patched nets

source flow/common.tcl
source flow/report.tcl
source flow/top_settings.tcl
source flow/top_route_settings.tcl
source flow/a1_settings.tcl

# Load the final database at SS on the wires that its report extracted
load_final 14_final ss
set block [ord::get_db_block]
set spef $::env(BUILD_DIR)/14_final.ss.spef
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Count the spares that the patch used by cell
set spares {}
set cells {}
set file [open $::env(BUILD_DIR)/a1_spares.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    fail "listed spare [lindex $line 0] is not in the final database"
  }
  dict set spares [lindex $line 0] 1
  dict incr cells [[$inst getMaster] getName]
}
close $file

# One row for each touched net: its driver, the driver's cell, what the
# patch did to its wires, the estimate of its routed length that the
# mapping judged, the routed length and the worst slew at its pins
set out [open $::env(BUILD_DIR)/reports/14_final_patch.rpt w]
puts $out "# A1 patch at SS on extracted wires, transition limit $a1_slew_limit ps"
puts $out [format "%-34s %-22s %-24s %-8s %7s %9s %6s %8s %7s" \
  net driver cell wires est_um length_um ratio slew_ps left_ps]
set file [open $::env(BUILD_DIR)/a1_nets.txt]
set slow 0
set rows 0
set worst ""
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name estimate kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is not in the final database"
  }
  set driver ""
  set cell ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set cell [[[$iterm getInst] getMaster] getName]
    }
  }
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}]
  set slew 0.0
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] != [llength [$net getITerms]]} {
    fail "the timer finds [llength $pins] of the [llength [$net getITerms]] pins of net $name"
  }
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {$value ne "INF"} {
      set slew [expr {max($slew, $value)}]
    }
  }
  if {[dict exists $spares $driver]} {
    set kind spare
  }
  set ratio [expr {$estimate > 0 ? [format %.2f [expr {$length / $estimate}]] : "-"}]
  set left [expr {$a1_slew_limit - $slew}]
  puts $out [format "%-34s %-22s %-24s %-8s %7.1f %9.1f %6s %8.1f %7.1f%s" [string map {\\ {}} $name] $driver $cell \
    $kind $estimate $length $ratio $slew $left [expr {$left < 0 ? " over the limit" : ""}]]
  if {$left < 0} {
    incr slow
  }
  if {$worst eq "" || $left < [lindex $worst 1]} {
    set worst [list $name $left $slew]
  }
  incr rows
}
close $file

# Summary
puts $out ""
dict for {cell count} $cells {
  puts $out [format "spares %-24s %3d" $cell $count]
}
puts $out "spares used [dict size $spares], nets rerouted $rows"
lassign $worst name left slew
puts $out [format "worst slew %.1f ps on %s, %.1f ps within the limit" $slew [string map {\\ {}} $name] $left]
puts $out [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
puts "recorded $rows nets"
if {$slow} {
  fail "$slow patched nets are over $a1_slew_limit ps at SS"
}
