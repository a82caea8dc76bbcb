# Hand-off parasitics and timing at one corner

source flow/common.tcl
read_libraries
read_db $::env(DATABASE)
set corner $::env(CORNER)
set spef $::env(SPEF_FILE)

# Extract with the kit's rules and via resistances, as sign-off does. The
# rules hold one model, so every corner gets the same parasitics.
if {$::env(EXTRACT)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      puts [format "via %s %.1f ohm" [$layer getName] [$layer getResistance]]
    }
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Read the constraints once the parasitics stand, and the parasitics again
# behind them, because the port budgets count from the registers' mean
# clock arrival on the extracted wires
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Record the mean clock arrival and the register nearest it, which the
# shipped constraints write in place of the reference pin
if {[info exists ::env(ARRIVAL_FILE)]} {
  set out [open $::env(ARRIVAL_FILE) w]
  foreach clock $::env(ARRIVAL_CLOCKS) {
    set mean [mean_clock_arrival $clock]
    set reference [get_full_name [lindex [at_mean_arrival $clock] end]]
    puts $out [format "%s %s %.1f %s" $corner $clock $mean $reference]
    puts [format "%s mean clock arrival %.1f ps, nearest register %s" $clock $mean $reference]
  }
  close $out
}

# Write the timing model with the scan enable free, so that it holds the
# shift arcs too
if {[info exists ::env(MODEL_FILE)]} {
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name $::env(MODEL_CELL) $::env(MODEL_FILE)
  puts "wrote $::env(MODEL_FILE)"
}
