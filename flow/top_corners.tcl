# Top corners after placement

source flow/corners.tcl

# Mean clock arrival inside the slice at one corner, from its view's record
proc slice_latency {corner} {
  set file [open $::env(SLICE_VIEW_DIR)/seq_slice_$corner.latency]
  regexp {register_mean_ps ([\d.]+)} [read $file] -> mean
  close $file
  return $mean
}

# Compare the clock at the top's core registers with that at the slices'
# registers, each slice's clock pin arrival plus its own mean. Returns the
# top's low, mean and high, and a list of slice names with their arrivals.
proc compare_clocks {corner} {
  set top {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set ref [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $ref] || $ref eq $::slice_master} continue
    lappend top [get_property $pin arrival_max_rise]
  }
  set slices {}
  foreach cell [get_cells -filter "ref_name == $::slice_master" *] {
    set pin [get_pins [get_full_name $cell]/$::slice_clock_pin]
    lappend slices [get_full_name $cell] \
      [expr {[get_property $pin arrival_max_rise] + [slice_latency $corner]}]
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  return [list [tcl::mathfunc::min {*}$top] $mean [tcl::mathfunc::max {*}$top] $slices]
}

# Print the comparison, and return the largest distance between a slice's
# registers and the top's on either side
proc report_slice_skew {corner} {
  lassign [compare_clocks $corner] low mean high slices
  puts [format "%s: top registers %.1f to %.1f ps, mean %.1f ps" $corner $low $high $mean]
  set worst 0.0
  foreach {name arrival} $slices {
    set skew [expr {max($arrival - $low, $high - $arrival)}]
    set worst [expr {max($worst, $skew)}]
    puts [format "  %s registers at %.1f ps, %+.1f ps from the top's mean, %.1f ps from the farthest top register" \
      $name $arrival [expr {$arrival - $mean}] $skew]
  }
  return $worst
}

# Read the constraints again once wires are estimated, so that the port
# budgets count from the mean clock arrival on those wires and not on bare
# pins, which put it 80 ps early at SS. The loads are then estimated anew.
proc settle_constraints {estimate} {
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}
