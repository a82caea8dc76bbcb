# Slice timing view for the top

source flow/common.tcl
read_libraries
read_db $::env(SLICE_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Leave the scan enable free, so that the view holds the shift arcs too
unset_case_analysis [get_ports scan_en]

# Time the placed slice with estimated wires and ideal clocks
estimate_parasitics -placement
report_worst_slack -max

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name seq_slice $::env(VIEW_FILE)
puts "wrote $::env(VIEW_FILE)"
