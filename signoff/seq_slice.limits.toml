# Artesian-SEQ slice limits

kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_slew_ns = 0.120
max_delay_ns = 1.176

# every clock, every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176

# scan shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0

# slice share of the 3% static drop
[limits]
ir_drop_pct = 0.75

# M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# bank at full load
[power]
macro_mw.fakeram7_64x256 = 5.0

# outline at RTL freeze: 50% utilization of the cells and banks placed at
# the floorplan, near 1.4:1
[[goal]]
figure = "die_area_um2"
max = 22050
