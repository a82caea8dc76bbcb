# Artesian-SEQ top sign-off

include = "signoff/seq_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["sdc/seq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/seq_top_shift.sdc"]

# Clock and reset drivers
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_L"

# The specification's budgets stand in shift mode too, where the SDC keeps
# them unchanged
[[timing.port]]
name = ["ing*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["egr*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rtx_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every functional pin
[[timing.port]]
name = ["ing*", "egr*", "rtx_*", "psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan chains: the core chains keep the retransmit link's budget in func and
# the APB chain the APB budget
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.590]
load_ff = 4

[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["model/cells/fakeram7_64x256.sv"]

# The hardened slice stands as its RTL's ports until the top flow writes its
# LEF and its timing views at all three corners
[[macro]]
name = "seq_slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the top's own flops into the chains; the RTL ties scan_out[8] low"

[files]
synth = "build/seq_top/synth/seq_top.v"
