# Artesian-SEQ top sign-off, B0

include = "signoff/seq_top.limits.toml"
design = "design.json"

# Every tool may take three times its usual time, for six slices and the top
patience = 3

[[mode]]
name = "func"
sdc = ["sdc/seq_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/seq_top_b0_shift.sdc"]

# B0 guard band: 10 ps of hold uncertainty, tighter than the specification's
# 5 ps for A0. The 90 ps transition limit stands in the B0 SDC.
[[timing.clock]]
name = ["core_clk", "apb_clk"]
uncertainty_ns = [0.010, 0.035]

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

# The B0 slice, with the abstract and the timing views written from its
# final database, one corner a session, and its own B0 sign-off run
[[macro]]
name = "seq_slice"
lef = "build/seq_top_b0/views/seq_slice.lef"
gds = "build/seq_slice_b0/seq_slice.gds"
lib = { slow = "build/seq_top_b0/views/seq_slice_ss.lib", typical = "build/seq_top_b0/views/seq_slice_tt.lib", fast = "build/seq_top_b0/views/seq_slice_ff.lib" }
report = "build/signoff/seq_slice_b0/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the top's own flops into the chains; the RTL ties scan_out[8] low"

# APB addresses are byte addresses of 32-bit words
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words at byte addresses, and the interface specification has the port ignore paddr[1:0]"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request into the core domain through the two-flop synchronizer u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_ack"]
reason = "Core acknowledge back to the APB domain through the two-flop synchronizer u_apb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata"]
reason = "The APB holding registers are loaded only while no request is open and keep their value until the acknowledge returns low. The core uses them only while the synchronized request is high and the access is not yet acknowledged."

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata", "u_regs.apb_error"]
reason = "Read data and error are written at the edge that raises the acknowledge and stay unchanged until the core performs an access again. The front end takes them only in the cycle that completes the access, once the synchronized acknowledge is high."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first"]
modes = ["func"]
reason = "Core reset pin into its two-flop synchronizer, which passes both edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first"]
modes = ["func"]
reason = "APB reset pin into its two-flop synchronizer, which passes both edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_core.u_sync.first"]
modes = ["func"]
reason = "APB reset pin into the core domain's two-flop synchronizer, behind which the core takes requests only once the APB domain has left reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_stage_n", "slice_rst_n", "u_dispatch.ins_valid", "u_regs.cfg_restart_valid"]
modes = ["func"]
reason = "Synthesis maps the test-mode select after the core reset synchronizer to one complex gate that keeps the select's consensus term, so the netlist has an arc from rst_n past the synchronizer. With test_mode held at 0 that term is redundant, and these flops follow the synchronizer alone."

[[crossing]]
scheme = "static"
from = ["g_slice[*].u_slice.rtq_data[35]", "g_slice[*].u_slice.rtq_data[36]", "g_slice[*].u_slice.rtq_data[37]", "g_slice[*].u_slice.rtq_data[38]", "g_slice[*].u_slice.rtq_data[39]", "g_slice[*].u_slice.rtq_data[46]", "g_slice[*].u_slice.rtq_data[47]", "g_slice[*].u_slice.rtq_data[48]", "g_slice[*].u_slice.rtq_data[49]", "g_slice[*].u_slice.rtq_data[50]", "g_slice[*].u_slice.rtq_data[51]", "g_slice[*].u_slice.rtq_data[52]", "g_slice[*].u_slice.rtq_data[53]", "g_slice[*].u_slice.rtq_data[54]", "g_slice[*].u_slice.rtq_data[55]", "g_slice[*].u_slice.rtq_data[56]", "g_slice[*].u_slice.rtq_data[57]", "g_slice[*].u_slice.rtq_data[58]", "g_slice[*].u_slice.rtq_data[59]", "g_slice[*].u_slice.rtq_data[60]", "g_slice[*].u_slice.rtq_data[61]", "g_slice[*].u_slice.rtq_data[62]", "g_slice[*].u_slice.rtq_data[63]"]
to = ["u_retransmit.hold_data"]
reason = "The slice ties these bits low (bits 63:48 of the retransmit word and the unused high bits of its stream and count fields with eight streams), so its timing views give them no arc. They never change."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "In shift mode test_mode bypasses both reset synchronizers, and the reset pins drive the core and APB resets directly, so that scan test controls them"

# The ECO starts from A0's routed top, whose logic, tree, pins and outline
# stay
[frozen]
start = "build/seq_top/11_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and slew ECO on the routed A0 top"

# At most 5% of A0's 70,387 cells are added, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 3519

[files]
synth = "build/seq_top/synth/seq_top.v"
def = "build/seq_top_b0/14_final.def"
gds = "build/seq_top_b0/seq_top.gds"

# Bumps
# Each bump is a 16 um pad on one M9 strap, fed at three points along the
# strap under it, as the power grid stage places them. The lists are written
# by flow/top_bumps.py from that stage's report, and checked against it
# before each sign-off run.
[power]
sources.VDD = [
  ["M9", 16.340, 11.480], ["M9", 16.340, 17.480], ["M9", 16.340, 23.480],
  ["M9", 16.340, 61.480], ["M9", 16.340, 67.480], ["M9", 16.340, 73.480],
  ["M9", 16.340, 111.480], ["M9", 16.340, 117.480], ["M9", 16.340, 123.480],
  ["M9", 16.340, 161.480], ["M9", 16.340, 167.480], ["M9", 16.340, 173.480],
  ["M9", 16.340, 211.480], ["M9", 16.340, 217.480], ["M9", 16.340, 223.480],
  ["M9", 16.340, 261.480], ["M9", 16.340, 267.480], ["M9", 16.340, 273.480],
  ["M9", 63.104, 11.480], ["M9", 63.104, 17.480], ["M9", 63.104, 23.480],
  ["M9", 63.104, 61.480], ["M9", 63.104, 67.480], ["M9", 63.104, 73.480],
  ["M9", 63.104, 111.480], ["M9", 63.104, 117.480], ["M9", 63.104, 123.480],
  ["M9", 63.104, 161.480], ["M9", 63.104, 167.480], ["M9", 63.104, 173.480],
  ["M9", 63.104, 211.480], ["M9", 63.104, 217.480], ["M9", 63.104, 223.480],
  ["M9", 63.104, 261.480], ["M9", 63.104, 267.480], ["M9", 63.104, 273.480],
  ["M9", 109.868, 11.480], ["M9", 109.868, 17.480], ["M9", 109.868, 23.480],
  ["M9", 109.868, 61.480], ["M9", 109.868, 67.480], ["M9", 109.868, 73.480],
  ["M9", 109.868, 111.480], ["M9", 109.868, 117.480], ["M9", 109.868, 123.480],
  ["M9", 109.868, 161.480], ["M9", 109.868, 167.480], ["M9", 109.868, 173.480],
  ["M9", 109.868, 211.480], ["M9", 109.868, 217.480], ["M9", 109.868, 223.480],
  ["M9", 109.868, 261.480], ["M9", 109.868, 267.480], ["M9", 109.868, 273.480],
  ["M9", 156.632, 11.480], ["M9", 156.632, 17.480], ["M9", 156.632, 23.480],
  ["M9", 156.632, 61.480], ["M9", 156.632, 67.480], ["M9", 156.632, 73.480],
  ["M9", 156.632, 111.480], ["M9", 156.632, 117.480], ["M9", 156.632, 123.480],
  ["M9", 156.632, 161.480], ["M9", 156.632, 167.480], ["M9", 156.632, 173.480],
  ["M9", 156.632, 211.480], ["M9", 156.632, 217.480], ["M9", 156.632, 223.480],
  ["M9", 156.632, 261.480], ["M9", 156.632, 267.480], ["M9", 156.632, 273.480],
  ["M9", 203.396, 11.480], ["M9", 203.396, 17.480], ["M9", 203.396, 23.480],
  ["M9", 203.396, 61.480], ["M9", 203.396, 67.480], ["M9", 203.396, 73.480],
  ["M9", 203.396, 111.480], ["M9", 203.396, 117.480], ["M9", 203.396, 123.480],
  ["M9", 203.396, 161.480], ["M9", 203.396, 167.480], ["M9", 203.396, 173.480],
  ["M9", 203.396, 211.480], ["M9", 203.396, 217.480], ["M9", 203.396, 223.480],
  ["M9", 203.396, 261.480], ["M9", 203.396, 267.480], ["M9", 203.396, 273.480],
  ["M9", 250.160, 11.480], ["M9", 250.160, 17.480], ["M9", 250.160, 23.480],
  ["M9", 250.160, 61.480], ["M9", 250.160, 67.480], ["M9", 250.160, 73.480],
  ["M9", 250.160, 111.480], ["M9", 250.160, 117.480], ["M9", 250.160, 123.480],
  ["M9", 250.160, 161.480], ["M9", 250.160, 167.480], ["M9", 250.160, 173.480],
  ["M9", 250.160, 211.480], ["M9", 250.160, 217.480], ["M9", 250.160, 223.480],
  ["M9", 250.160, 261.480], ["M9", 250.160, 267.480], ["M9", 250.160, 273.480],
  ["M9", 296.924, 11.480], ["M9", 296.924, 17.480], ["M9", 296.924, 23.480],
  ["M9", 296.924, 61.480], ["M9", 296.924, 67.480], ["M9", 296.924, 73.480],
  ["M9", 296.924, 111.480], ["M9", 296.924, 117.480], ["M9", 296.924, 123.480],
  ["M9", 296.924, 161.480], ["M9", 296.924, 167.480], ["M9", 296.924, 173.480],
  ["M9", 296.924, 211.480], ["M9", 296.924, 217.480], ["M9", 296.924, 223.480],
  ["M9", 296.924, 261.480], ["M9", 296.924, 267.480], ["M9", 296.924, 273.480],
  ["M9", 343.688, 11.480], ["M9", 343.688, 17.480], ["M9", 343.688, 23.480],
  ["M9", 343.688, 61.480], ["M9", 343.688, 67.480], ["M9", 343.688, 73.480],
  ["M9", 343.688, 111.480], ["M9", 343.688, 117.480], ["M9", 343.688, 123.480],
  ["M9", 343.688, 161.480], ["M9", 343.688, 167.480], ["M9", 343.688, 173.480],
  ["M9", 343.688, 211.480], ["M9", 343.688, 217.480], ["M9", 343.688, 223.480],
  ["M9", 343.688, 261.480], ["M9", 343.688, 267.480], ["M9", 343.688, 273.480],
  ["M9", 390.452, 11.480], ["M9", 390.452, 17.480], ["M9", 390.452, 23.480],
  ["M9", 390.452, 61.480], ["M9", 390.452, 67.480], ["M9", 390.452, 73.480],
  ["M9", 390.452, 111.480], ["M9", 390.452, 117.480], ["M9", 390.452, 123.480],
  ["M9", 390.452, 161.480], ["M9", 390.452, 167.480], ["M9", 390.452, 173.480],
  ["M9", 390.452, 211.480], ["M9", 390.452, 217.480], ["M9", 390.452, 223.480],
  ["M9", 390.452, 261.480], ["M9", 390.452, 267.480], ["M9", 390.452, 273.480],
  ["M9", 437.216, 11.480], ["M9", 437.216, 17.480], ["M9", 437.216, 23.480],
  ["M9", 437.216, 61.480], ["M9", 437.216, 67.480], ["M9", 437.216, 73.480],
  ["M9", 437.216, 111.480], ["M9", 437.216, 117.480], ["M9", 437.216, 123.480],
  ["M9", 437.216, 161.480], ["M9", 437.216, 167.480], ["M9", 437.216, 173.480],
  ["M9", 437.216, 211.480], ["M9", 437.216, 217.480], ["M9", 437.216, 223.480],
  ["M9", 437.216, 261.480], ["M9", 437.216, 267.480], ["M9", 437.216, 273.480],
  ["M9", 483.980, 11.480], ["M9", 483.980, 17.480], ["M9", 483.980, 23.480],
  ["M9", 483.980, 61.480], ["M9", 483.980, 67.480], ["M9", 483.980, 73.480],
  ["M9", 483.980, 111.480], ["M9", 483.980, 117.480], ["M9", 483.980, 123.480],
  ["M9", 483.980, 161.480], ["M9", 483.980, 167.480], ["M9", 483.980, 173.480],
  ["M9", 483.980, 211.480], ["M9", 483.980, 217.480], ["M9", 483.980, 223.480],
  ["M9", 483.980, 261.480], ["M9", 483.980, 267.480], ["M9", 483.980, 273.480],
  ["M9", 530.744, 11.480], ["M9", 530.744, 17.480], ["M9", 530.744, 23.480],
  ["M9", 530.744, 61.480], ["M9", 530.744, 67.480], ["M9", 530.744, 73.480],
  ["M9", 530.744, 111.480], ["M9", 530.744, 117.480], ["M9", 530.744, 123.480],
  ["M9", 530.744, 161.480], ["M9", 530.744, 167.480], ["M9", 530.744, 173.480],
  ["M9", 530.744, 211.480], ["M9", 530.744, 217.480], ["M9", 530.744, 223.480],
  ["M9", 530.744, 261.480], ["M9", 530.744, 267.480], ["M9", 530.744, 273.480],
  ["M9", 577.508, 11.480], ["M9", 577.508, 17.480], ["M9", 577.508, 23.480],
  ["M9", 577.508, 61.480], ["M9", 577.508, 67.480], ["M9", 577.508, 73.480],
  ["M9", 577.508, 111.480], ["M9", 577.508, 117.480], ["M9", 577.508, 123.480],
  ["M9", 577.508, 161.480], ["M9", 577.508, 167.480], ["M9", 577.508, 173.480],
  ["M9", 577.508, 211.480], ["M9", 577.508, 217.480], ["M9", 577.508, 223.480],
  ["M9", 577.508, 261.480], ["M9", 577.508, 267.480], ["M9", 577.508, 273.480]
]
sources.VSS = [
  ["M9", 10.497, 32.580], ["M9", 10.497, 38.580], ["M9", 10.497, 44.580],
  ["M9", 10.497, 82.580], ["M9", 10.497, 88.580], ["M9", 10.497, 94.580],
  ["M9", 10.497, 132.580], ["M9", 10.497, 138.580], ["M9", 10.497, 144.580],
  ["M9", 10.497, 182.580], ["M9", 10.497, 188.580], ["M9", 10.497, 194.580],
  ["M9", 10.497, 232.580], ["M9", 10.497, 238.580], ["M9", 10.497, 244.580],
  ["M9", 10.497, 282.580], ["M9", 10.497, 288.580], ["M9", 10.497, 294.580],
  ["M9", 57.261, 32.580], ["M9", 57.261, 38.580], ["M9", 57.261, 44.580],
  ["M9", 57.261, 82.580], ["M9", 57.261, 88.580], ["M9", 57.261, 94.580],
  ["M9", 57.261, 132.580], ["M9", 57.261, 138.580], ["M9", 57.261, 144.580],
  ["M9", 57.261, 182.580], ["M9", 57.261, 188.580], ["M9", 57.261, 194.580],
  ["M9", 57.261, 232.580], ["M9", 57.261, 238.580], ["M9", 57.261, 244.580],
  ["M9", 57.261, 282.580], ["M9", 57.261, 288.580], ["M9", 57.261, 294.580],
  ["M9", 104.025, 32.580], ["M9", 104.025, 38.580], ["M9", 104.025, 44.580],
  ["M9", 104.025, 82.580], ["M9", 104.025, 88.580], ["M9", 104.025, 94.580],
  ["M9", 104.025, 132.580], ["M9", 104.025, 138.580], ["M9", 104.025, 144.580],
  ["M9", 104.025, 182.580], ["M9", 104.025, 188.580], ["M9", 104.025, 194.580],
  ["M9", 104.025, 232.580], ["M9", 104.025, 238.580], ["M9", 104.025, 244.580],
  ["M9", 104.025, 282.580], ["M9", 104.025, 288.580], ["M9", 104.025, 294.580],
  ["M9", 150.789, 32.580], ["M9", 150.789, 38.580], ["M9", 150.789, 44.580],
  ["M9", 150.789, 82.580], ["M9", 150.789, 88.580], ["M9", 150.789, 94.580],
  ["M9", 150.789, 132.580], ["M9", 150.789, 138.580], ["M9", 150.789, 144.580],
  ["M9", 150.789, 182.580], ["M9", 150.789, 188.580], ["M9", 150.789, 194.580],
  ["M9", 150.789, 232.580], ["M9", 150.789, 238.580], ["M9", 150.789, 244.580],
  ["M9", 150.789, 282.580], ["M9", 150.789, 288.580], ["M9", 150.789, 294.580],
  ["M9", 197.553, 32.580], ["M9", 197.553, 38.580], ["M9", 197.553, 44.580],
  ["M9", 197.553, 82.580], ["M9", 197.553, 88.580], ["M9", 197.553, 94.580],
  ["M9", 197.553, 132.580], ["M9", 197.553, 138.580], ["M9", 197.553, 144.580],
  ["M9", 197.553, 182.580], ["M9", 197.553, 188.580], ["M9", 197.553, 194.580],
  ["M9", 197.553, 232.580], ["M9", 197.553, 238.580], ["M9", 197.553, 244.580],
  ["M9", 197.553, 282.580], ["M9", 197.553, 288.580], ["M9", 197.553, 294.580],
  ["M9", 244.317, 32.580], ["M9", 244.317, 38.580], ["M9", 244.317, 44.580],
  ["M9", 244.317, 82.580], ["M9", 244.317, 88.580], ["M9", 244.317, 94.580],
  ["M9", 244.317, 132.580], ["M9", 244.317, 138.580], ["M9", 244.317, 144.580],
  ["M9", 244.317, 182.580], ["M9", 244.317, 188.580], ["M9", 244.317, 194.580],
  ["M9", 244.317, 232.580], ["M9", 244.317, 238.580], ["M9", 244.317, 244.580],
  ["M9", 244.317, 282.580], ["M9", 244.317, 288.580], ["M9", 244.317, 294.580],
  ["M9", 291.081, 32.580], ["M9", 291.081, 38.580], ["M9", 291.081, 44.580],
  ["M9", 291.081, 82.580], ["M9", 291.081, 88.580], ["M9", 291.081, 94.580],
  ["M9", 291.081, 132.580], ["M9", 291.081, 138.580], ["M9", 291.081, 144.580],
  ["M9", 291.081, 182.580], ["M9", 291.081, 188.580], ["M9", 291.081, 194.580],
  ["M9", 291.081, 232.580], ["M9", 291.081, 238.580], ["M9", 291.081, 244.580],
  ["M9", 291.081, 282.580], ["M9", 291.081, 288.580], ["M9", 291.081, 294.580],
  ["M9", 337.845, 32.580], ["M9", 337.845, 38.580], ["M9", 337.845, 44.580],
  ["M9", 337.845, 82.580], ["M9", 337.845, 88.580], ["M9", 337.845, 94.580],
  ["M9", 337.845, 132.580], ["M9", 337.845, 138.580], ["M9", 337.845, 144.580],
  ["M9", 337.845, 182.580], ["M9", 337.845, 188.580], ["M9", 337.845, 194.580],
  ["M9", 337.845, 232.580], ["M9", 337.845, 238.580], ["M9", 337.845, 244.580],
  ["M9", 337.845, 282.580], ["M9", 337.845, 288.580], ["M9", 337.845, 294.580],
  ["M9", 384.609, 32.580], ["M9", 384.609, 38.580], ["M9", 384.609, 44.580],
  ["M9", 384.609, 82.580], ["M9", 384.609, 88.580], ["M9", 384.609, 94.580],
  ["M9", 384.609, 132.580], ["M9", 384.609, 138.580], ["M9", 384.609, 144.580],
  ["M9", 384.609, 182.580], ["M9", 384.609, 188.580], ["M9", 384.609, 194.580],
  ["M9", 384.609, 232.580], ["M9", 384.609, 238.580], ["M9", 384.609, 244.580],
  ["M9", 384.609, 282.580], ["M9", 384.609, 288.580], ["M9", 384.609, 294.580],
  ["M9", 431.373, 32.580], ["M9", 431.373, 38.580], ["M9", 431.373, 44.580],
  ["M9", 431.373, 82.580], ["M9", 431.373, 88.580], ["M9", 431.373, 94.580],
  ["M9", 431.373, 132.580], ["M9", 431.373, 138.580], ["M9", 431.373, 144.580],
  ["M9", 431.373, 182.580], ["M9", 431.373, 188.580], ["M9", 431.373, 194.580],
  ["M9", 431.373, 232.580], ["M9", 431.373, 238.580], ["M9", 431.373, 244.580],
  ["M9", 431.373, 282.580], ["M9", 431.373, 288.580], ["M9", 431.373, 294.580],
  ["M9", 478.137, 32.580], ["M9", 478.137, 38.580], ["M9", 478.137, 44.580],
  ["M9", 478.137, 82.580], ["M9", 478.137, 88.580], ["M9", 478.137, 94.580],
  ["M9", 478.137, 132.580], ["M9", 478.137, 138.580], ["M9", 478.137, 144.580],
  ["M9", 478.137, 182.580], ["M9", 478.137, 188.580], ["M9", 478.137, 194.580],
  ["M9", 478.137, 232.580], ["M9", 478.137, 238.580], ["M9", 478.137, 244.580],
  ["M9", 478.137, 282.580], ["M9", 478.137, 288.580], ["M9", 478.137, 294.580],
  ["M9", 524.901, 32.580], ["M9", 524.901, 38.580], ["M9", 524.901, 44.580],
  ["M9", 524.901, 82.580], ["M9", 524.901, 88.580], ["M9", 524.901, 94.580],
  ["M9", 524.901, 132.580], ["M9", 524.901, 138.580], ["M9", 524.901, 144.580],
  ["M9", 524.901, 182.580], ["M9", 524.901, 188.580], ["M9", 524.901, 194.580],
  ["M9", 524.901, 232.580], ["M9", 524.901, 238.580], ["M9", 524.901, 244.580],
  ["M9", 524.901, 282.580], ["M9", 524.901, 288.580], ["M9", 524.901, 294.580],
  ["M9", 571.665, 32.580], ["M9", 571.665, 38.580], ["M9", 571.665, 44.580],
  ["M9", 571.665, 82.580], ["M9", 571.665, 88.580], ["M9", 571.665, 94.580],
  ["M9", 571.665, 132.580], ["M9", 571.665, 138.580], ["M9", 571.665, 144.580],
  ["M9", 571.665, 182.580], ["M9", 571.665, 188.580], ["M9", 571.665, 194.580],
  ["M9", 571.665, 232.580], ["M9", 571.665, 238.580], ["M9", 571.665, 244.580],
  ["M9", 571.665, 282.580], ["M9", 571.665, 288.580], ["M9", 571.665, 294.580]
]
