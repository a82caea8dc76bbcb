# Slice timing view for the top

source flow/common.tcl
read_libraries
read_db $::env(SLICE_DB)

# Extract the routed slice's wires. The constraints are read once the
# parasitics stand, and the parasitics again behind them, because the port
# budgets count from the registers' mean clock arrival.
set spef [file rootname $::env(VIEW_FILE)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Leave the scan enable free, so that the view holds the shift arcs too
unset_case_analysis [get_ports scan_en]

# Report the tree that the view carries into its clock arcs
set latencies {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  if {[get_property [get_property $pin instance] ref_name] eq "fakeram7_64x256"} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "register clock arrival %.1f to %.1f ps, mean %.1f ps" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]

# Keep the mean beside the view, for the top's tree to balance against
set out [open [file rootname $::env(VIEW_FILE)].latency w]
puts $out [format "register_mean_ps %.1f" $mean]
puts $out [format "register_low_ps %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $out [format "register_high_ps %.1f" [tcl::mathfunc::max {*}$latencies]]
close $out
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name seq_slice $::env(VIEW_FILE)
puts "wrote $::env(VIEW_FILE)"
