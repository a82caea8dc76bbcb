# Flat timing of the top with its six slices

set_thread_count $::env(CHECK_THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(REPORT_DIR)/${mode}_$corner
puts "flat timing, mode $mode, corner $corner"

# Stop the run, so that make stops too
proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot run, no $name $::env($name)"
  }
}

# Read the cells and both levels' netlists, and link the top
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design seq_top
set slices [get_cells -filter "ref_name == seq_slice" *]
if {[llength $slices] != 6} {
  fail "[llength $slices] slice instances, not 6"
}

# Read the top's parasitics and each slice copy's under its instance
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach slice $::slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}
read_parasitics
puts "parasitics read for the top and [llength $slices] slices"

# Count the drivers that no parasitics reach, because a name that misses
# its netlist is only a warning and leaves the wire out of the timing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $out.annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "$unannotated drivers without parasitics, $loaded of them with loads"
if {$loaded > 0} {
  fail "$loaded drivers with loads have no parasitics, listed in $out.annotation.rpt"
}

# Read the mode's constraints on the built tree, then the parasitics again,
# because the port budgets count from the mean clock arrival that the wires
# give and the constraints' loads need the wires read behind them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Report the worst paths
report_checks -sort_by_slack -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out.setup.rpt
report_checks -sort_by_slack -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt
report_checks -sort_by_slack -path_delay max -through [get_pins -of_objects $slices] -group_path_count 5 -digits 1 \
  > $out.boundary_setup.rpt
report_checks -sort_by_slack -path_delay min -through [get_pins -of_objects $slices] -group_path_count 5 -digits 1 \
  > $out.boundary_hold.rpt
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Write the summary, and the clock arrival of every scan register for the
# skew check
set summary [open $out.rpt w]
puts $summary "mode $mode corner $corner"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
close $summary
set registers 0
set table [open $out.arrivals w]
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {![string match SDF* [get_property $instance ref_name]]} continue
  set value [get_property $pin arrival_max_rise]
  if {$value eq "INF" || $value eq ""} continue
  puts $table "[get_full_name $instance] $value"
  incr registers
}
close $table
puts "clock arrivals of $registers scan registers written"

# Judge the slack
if {$setup_wns < 0 || $hold_wns < 0} {
  fail [format "%s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
}
puts [format "FLAT TIMING PASS: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup_wns $hold_wns]
