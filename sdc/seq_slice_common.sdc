# Slice constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the banks 10%, because their Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Net transition
# B0 freezes the tree and holds each of its pins to 90 ps, so the tree is
# built to 80 ps, which keeps 10 ps at SS for extraction and B0's rerouting
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Drivers and loads
# Each input is driven by a BUFx4 of the top next to the pin. Each output
# drives such a buffer through up to 20 um of wire (0.5 fF + 20 x 0.18 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# A budget is the time spent outside the slice, from the mean clock arrival
# at the slice's registers: the top's clock to output (80 ps) or setup
# (25 ps), the repeated spine wire at 0.55 ps/um, any select on the way, and
# 100 ps of skew between top and slice flops, rounded up to 50 ps.
#   ins_*      bus register, west port region, 600 um:  80 + 330 + 3:1 70 + 100 = 580
#   ins_credit credit register at the dispatcher, 480 um: 264 + 25 + 100 = 389
#   rel_*      merge register in the spine, 100 um:      55 + 2:1 50 + 25 + 100 = 230
#   rel_ready  merge register, 100 um:                   80 + 55 + 100 = 235
#   rtq_*      holding register, 100 um:                 55 + stream offset 30 + 25 + 100 = 210
#   rtq_credit holding register, 100 um:                 80 + 55 + 100 = 235
#   cfg_*      configuration register, mid-spine, 300 um: 80 + 165 + 100 = 345
#   evt_*      event register at the counters, 300 um:   165 + 25 + 100 = 290
#   rst_n      the slice's reset register in the spine, 50 um: 80 + 28 + 100 = 208
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Insert
set insert [get_ports {ins_valid ins_data[*]}]
set_input_delay {*}$outside -max 600 $insert
set_input_delay {*}$outside -min 0 $insert
set_output_delay {*}$outside -max 400 [get_ports ins_credit]
set_output_delay {*}$outside -min 0 [get_ports ins_credit]

# Release
set release [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$outside -max 250 $release
set_output_delay {*}$outside -min 0 $release
set_input_delay {*}$outside -max 250 [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]

# Retransmit requests
set request [get_ports {rtq_valid rtq_data[*]}]
set_output_delay {*}$outside -max 250 $request
set_output_delay {*}$outside -min 0 $request
set_input_delay {*}$outside -max 250 [get_ports rtq_credit]
set_input_delay {*}$outside -min 0 [get_ports rtq_credit]

# Configuration
set config [get_ports {cfg_timeout[*] cfg_restart_valid cfg_restart_stream[*] cfg_restart_seq[*]}]
set_input_delay {*}$outside -max 350 $config
set_input_delay {*}$outside -min 0 $config

# Events
set events [get_ports {evt_window_drop evt_late_drop evt_duplicate evt_retransmit}]
set_output_delay {*}$outside -max 300 $events
set_output_delay {*}$outside -min 0 $events

# Reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
