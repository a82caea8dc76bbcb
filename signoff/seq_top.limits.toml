# Artesian-SEQ top limits

kind = "block"
kit = "asap7"
cells = 29000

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

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0

# scan shift mode
[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0

# ingress links, NoC routers alongside
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# egress links, adjacent consumer tiles
[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# retransmit link, NIC across the die
[[timing.port]]
name = ["rtx_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# APB3
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# sustained throughput, each way
[[goal]]
figure = "ingress_gmsg_s"
value = "bench_ingress_msgs / (bench_window_cycles * period_ns)"
min = 2.55

[[goal]]
figure = "egress_gmsg_s"
value = "bench_egress_msgs / (bench_window_cycles * period_ns)"
min = 2.55

# in-order latency, pins to pins
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline at RTL freeze: two rows of three slices, 12 um channels, the
# spine and the west and east port regions
[[goal]]
figure = "die_area_um2"
max = 181000
