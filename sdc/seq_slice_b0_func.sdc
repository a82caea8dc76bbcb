# Slice B0 constraints, functional mode

source sdc/seq_slice_func.sdc

# B0 guard band
# The lower-voltage bin's aging raises the hold uncertainty from 5 to 10 ps
# and lowers the transition limit of data nets from 120 to 90 ps. Setup
# keeps 35 ps. The clock tree is frozen from A0 and keeps its 80 ps
# clock-path limit, so the 90 ps limit is set on the clocks' data paths.
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition -data_path 90 [all_clocks]
