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

# Spares that the patch used, instance to cell
set spares {}
set file [open $::env(BUILD_DIR)/a1_spares.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set spares [lindex $line 0] 1
  }
}
close $file

# One row for each touched net: its driver, the driver's cell, the routed
# length and the worst slew at its pins
set out [open $::env(BUILD_DIR)/reports/14_final_patch.rpt w]
puts $out [format "%-34s %-22s %-24s %9s %8s" net driver cell length_um slew_ps]
set file [open $::env(BUILD_DIR)/a1_nets.txt]
set slow 0
set rows 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  set name [lindex $line 0]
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
  set kind [expr {[dict exists $spares $driver] ? "" : " (A0 cell)"}]
  set over [expr {$slew > $a1_slew_limit ? " over the limit" : ""}]
  puts $out [format "%-34s %-22s %-24s %9.1f %8.1f%s%s" $name $driver $cell $length $slew $kind $over]
  if {$slew > $a1_slew_limit} {
    incr slow
  }
  incr rows
}
close $file
puts $out [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
puts "recorded $rows nets"
if {$slow} {
  fail "$slow patched nets are over $a1_slew_limit ps at SS"
}
