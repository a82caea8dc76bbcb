# Slice constraints, scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]

# Hold the scan enable high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

source sdc/seq_slice_common.sdc

# Scan chains, which pass between slices and the top's own segments in the
# spine, with 3 ns of the 10 ns shift period outside the slice
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
