# Top constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Net transition
# B0 freezes the tree and holds each of its pins to 90 ps, so the tree is
# built to 80 ps, which keeps 10 ps at SS for extraction and B0's rerouting
set_max_transition 120 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# Drivers and loads
# Each input is driven by a BUFx4 of the neighbouring tile or pad region at
# the pin. Each output drives such a buffer through up to 20 um of wire
# (0.5 fF + 20 x 0.18 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Clock domain crossings
# Every path between the clocks passes a two-flop synchronizer, or is sampled
# only after a synchronized request or acknowledge. Bound each to one core
# period, so that the APB holding registers, the request, the acknowledge and
# the read data arrive within a cycle of their receiver, inside the two
# cycles that the synchronizer adds. Hold does not apply between unrelated
# clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Asynchronous resets
# rst_n and presetn are asserted at any time and enter two-flop
# synchronizers, so they are bounded like the crossings and have no hold
# relation to either clock
set resets [get_ports {rst_n presetn}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Port budgets
# The budgets are the specification's, counted from the mean clock arrival
# at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Ingress links, NoC routers alongside
set ingress [get_ports {ing0_valid ing1_valid ing2_valid ing0_data[*] ing1_data[*] ing2_data[*]}]
set credits [get_ports {ing0_credit ing1_credit ing2_credit}]
set_input_delay {*}$core_outside -max 530 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set_output_delay {*}$core_outside -max 530 $credits
set_output_delay {*}$core_outside -min 0 $credits

# Egress links, adjacent consumer tiles
set egress [get_ports {egr0_valid egr1_valid egr2_valid egr0_data[*] egr1_data[*] egr2_data[*]}]
set ready [get_ports {egr0_ready egr1_ready egr2_ready}]
set_output_delay {*}$core_outside -max 470 $egress
set_output_delay {*}$core_outside -min 0 $egress
set_input_delay {*}$core_outside -max 470 $ready
set_input_delay {*}$core_outside -min 0 $ready

# Retransmit link, NIC across the die
set_output_delay {*}$core_outside -max 590 [get_ports {rtx_valid rtx_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rtx_valid rtx_data[*]}]
set_input_delay {*}$core_outside -max 590 [get_ports rtx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rtx_ready]

# APB3
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Reset pins
# The bounds on rst_n and presetn need a launching clock, or the timer
# leaves the first stage of each reset synchronizer unconstrained. The
# zero delay only starts the bound, so it counts from the ideal edge. A
# delay against the registers' mean arrival would add the tree's latency
# to a bound that ignores clock latency at its end.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
