# Artesian-SEQ slice sign-off, B0

include = "signoff/seq_slice.limits.toml"
design = "designs/seq_slice.json"

[[mode]]
name = "func"
sdc = ["sdc/seq_slice_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/seq_slice_b0_shift.sdc"]

# B0 guard band: 10 ps of hold uncertainty, tighter than the specification's
# 5 ps for A0. The 90 ps transition limit stands in the B0 SDC.
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.010, 0.035]

# Clock driver
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# Port budgets from the top's floorplan, derived in sdc/seq_slice_common.sdc,
# the same in both modes
[[timing.port]]
name = ["ins_valid", "ins_data*"]
input_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ins_credit"]
output_ns = [0.0, 0.40]
load_ff = 4

[[timing.port]]
name = ["rel_valid", "rel_data*"]
output_ns = [0.0, 0.25]
load_ff = 4

[[timing.port]]
name = ["rel_ready"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rtq_valid", "rtq_data*"]
output_ns = [0.0, 0.25]
load_ff = 4

[[timing.port]]
name = ["rtq_credit"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["evt_*"]
output_ns = [0.0, 0.30]
load_ff = 4

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

# The chain pins keep the release budget in func, where the last flop of
# each chain also serves the function
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in*"]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the four chains; the RTL ties the scan outputs low"

# Port bits that eight streams leave constant or unread
[[allow]]
what = "constant_output"
names = [
  "rtq_data[35]", "rtq_data[36]", "rtq_data[37]", "rtq_data[38]", "rtq_data[39]", "rtq_data[46]",
  "rtq_data[47]", "rtq_data[48]", "rtq_data[49]", "rtq_data[50]", "rtq_data[51]", "rtq_data[52]",
  "rtq_data[53]", "rtq_data[54]", "rtq_data[55]", "rtq_data[56]", "rtq_data[57]", "rtq_data[58]",
  "rtq_data[59]", "rtq_data[60]", "rtq_data[61]", "rtq_data[62]", "rtq_data[63]"
]
reason = "at STREAMS = 8 the local stream number and the count leave these bits of the request word at 0, and bits 63:48 are zero by its format"

[[allow]]
what = "unread_input"
names = ["cfg_restart_stream[3]", "cfg_restart_stream[4]"]
reason = "the port carries five bits for 32 streams, and at STREAMS = 8 the local stream number has three"

# The ECO starts from A0's routed slice, whose logic, tree, pins and outline
# stay
[frozen]
start = "build/seq_slice/11_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and slew ECO on the routed A0 slice"

# At most 5% of A0's 35,454 cells are added, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1772

[files]
synth = "build/seq_slice/synth/seq_slice.v"
def = "build/seq_slice_b0/14_final.def"
gds = "build/seq_slice_b0/seq_slice.gds"
