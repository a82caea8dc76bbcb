# Top constraints, scan shift mode

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports pclk]

# Hold scan and test control high, because this mode only shifts the chains
# and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source sdc/seq_top_common.sdc

# Scan chains, eight on core_clk and the ninth on apb_clk, with 3 ns of the
# 10 ns shift period outside the top
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max 3000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
