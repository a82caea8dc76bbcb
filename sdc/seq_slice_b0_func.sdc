# Slice B0 constraints, functional mode

source sdc/seq_slice_func.sdc

# B0 guard band
# The lower-voltage bin's aging raises the hold uncertainty from 5 to 10 ps
# and lowers the data-net transition limit from 120 to 90 ps. Setup keeps
# 35 ps.
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 90 [current_design]
