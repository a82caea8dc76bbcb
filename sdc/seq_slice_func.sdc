# Slice constraints, functional mode

# core_clk
create_clock -name core_clk -period 1176 [get_ports clk]

# Hold the scan enable low, because functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

source sdc/seq_slice_common.sdc

# Scan chains
# The timer checks the scan inputs of the flops whatever scan_en holds, and
# the last flop of each chain also serves the function, so the chain pins
# keep the release budget in this mode too
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
