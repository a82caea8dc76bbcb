# Artesian-SEQ top sign-off

include = "signoff/seq_top.limits.toml"
design = "design.json"

# Every tool may take three times its usual time, for six slices and the top
patience = 3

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

# The hardened slice, with the abstract and the timing views that the top's
# flow writes from the routed slice, one corner a session
[[macro]]
name = "seq_slice"
lef = "build/seq_top/views/seq_slice.lef"
gds = "build/seq_slice/seq_slice.gds"
lib = { slow = "build/seq_top/views/seq_slice_ss.lib", typical = "build/seq_top/views/seq_slice_tt.lib", fast = "build/seq_top/views/seq_slice_ff.lib" }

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

[files]
synth = "build/seq_top/synth/seq_top.v"
def = "build/seq_top/11_final.def"
gds = "build/seq_top/seq_top.gds"

# Bumps
# Each bump is a 16 um pad on one M9 strap, fed at three points along the
# strap under it, as the power grid stage places them. The lists are written
# by flow/top_bumps.py from that stage's report, and checked against it
# before each sign-off run.
[power]
sources.VDD = [
  ["M9", 12.330, 11.480], ["M9", 12.330, 17.480], ["M9", 12.330, 23.480],
  ["M9", 12.330, 61.480], ["M9", 12.330, 67.480], ["M9", 12.330, 73.480],
  ["M9", 12.330, 111.480], ["M9", 12.330, 117.480], ["M9", 12.330, 123.480],
  ["M9", 12.330, 161.480], ["M9", 12.330, 167.480], ["M9", 12.330, 173.480],
  ["M9", 12.330, 211.480], ["M9", 12.330, 217.480], ["M9", 12.330, 223.480],
  ["M9", 12.330, 261.480], ["M9", 12.330, 267.480], ["M9", 12.330, 273.480],
  ["M9", 62.330, 11.480], ["M9", 62.330, 17.480], ["M9", 62.330, 23.480],
  ["M9", 62.330, 61.480], ["M9", 62.330, 67.480], ["M9", 62.330, 73.480],
  ["M9", 62.330, 111.480], ["M9", 62.330, 117.480], ["M9", 62.330, 123.480],
  ["M9", 62.330, 161.480], ["M9", 62.330, 167.480], ["M9", 62.330, 173.480],
  ["M9", 62.330, 211.480], ["M9", 62.330, 217.480], ["M9", 62.330, 223.480],
  ["M9", 62.330, 261.480], ["M9", 62.330, 267.480], ["M9", 62.330, 273.480],
  ["M9", 112.330, 11.480], ["M9", 112.330, 17.480], ["M9", 112.330, 23.480],
  ["M9", 112.330, 61.480], ["M9", 112.330, 67.480], ["M9", 112.330, 73.480],
  ["M9", 112.330, 111.480], ["M9", 112.330, 117.480], ["M9", 112.330, 123.480],
  ["M9", 112.330, 161.480], ["M9", 112.330, 167.480], ["M9", 112.330, 173.480],
  ["M9", 112.330, 211.480], ["M9", 112.330, 217.480], ["M9", 112.330, 223.480],
  ["M9", 112.330, 261.480], ["M9", 112.330, 267.480], ["M9", 112.330, 273.480],
  ["M9", 162.330, 11.480], ["M9", 162.330, 17.480], ["M9", 162.330, 23.480],
  ["M9", 162.330, 61.480], ["M9", 162.330, 67.480], ["M9", 162.330, 73.480],
  ["M9", 162.330, 111.480], ["M9", 162.330, 117.480], ["M9", 162.330, 123.480],
  ["M9", 162.330, 161.480], ["M9", 162.330, 167.480], ["M9", 162.330, 173.480],
  ["M9", 162.330, 211.480], ["M9", 162.330, 217.480], ["M9", 162.330, 223.480],
  ["M9", 162.330, 261.480], ["M9", 162.330, 267.480], ["M9", 162.330, 273.480],
  ["M9", 212.330, 11.480], ["M9", 212.330, 17.480], ["M9", 212.330, 23.480],
  ["M9", 212.330, 61.480], ["M9", 212.330, 67.480], ["M9", 212.330, 73.480],
  ["M9", 212.330, 111.480], ["M9", 212.330, 117.480], ["M9", 212.330, 123.480],
  ["M9", 212.330, 161.480], ["M9", 212.330, 167.480], ["M9", 212.330, 173.480],
  ["M9", 212.330, 211.480], ["M9", 212.330, 217.480], ["M9", 212.330, 223.480],
  ["M9", 212.330, 261.480], ["M9", 212.330, 267.480], ["M9", 212.330, 273.480],
  ["M9", 262.330, 11.480], ["M9", 262.330, 17.480], ["M9", 262.330, 23.480],
  ["M9", 262.330, 61.480], ["M9", 262.330, 67.480], ["M9", 262.330, 73.480],
  ["M9", 262.330, 111.480], ["M9", 262.330, 117.480], ["M9", 262.330, 123.480],
  ["M9", 262.330, 161.480], ["M9", 262.330, 167.480], ["M9", 262.330, 173.480],
  ["M9", 262.330, 211.480], ["M9", 262.330, 217.480], ["M9", 262.330, 223.480],
  ["M9", 262.330, 261.480], ["M9", 262.330, 267.480], ["M9", 262.330, 273.480],
  ["M9", 312.330, 11.480], ["M9", 312.330, 17.480], ["M9", 312.330, 23.480],
  ["M9", 312.330, 61.480], ["M9", 312.330, 67.480], ["M9", 312.330, 73.480],
  ["M9", 312.330, 111.480], ["M9", 312.330, 117.480], ["M9", 312.330, 123.480],
  ["M9", 312.330, 161.480], ["M9", 312.330, 167.480], ["M9", 312.330, 173.480],
  ["M9", 312.330, 211.480], ["M9", 312.330, 217.480], ["M9", 312.330, 223.480],
  ["M9", 312.330, 261.480], ["M9", 312.330, 267.480], ["M9", 312.330, 273.480],
  ["M9", 362.330, 11.480], ["M9", 362.330, 17.480], ["M9", 362.330, 23.480],
  ["M9", 362.330, 61.480], ["M9", 362.330, 67.480], ["M9", 362.330, 73.480],
  ["M9", 362.330, 111.480], ["M9", 362.330, 117.480], ["M9", 362.330, 123.480],
  ["M9", 362.330, 161.480], ["M9", 362.330, 167.480], ["M9", 362.330, 173.480],
  ["M9", 362.330, 211.480], ["M9", 362.330, 217.480], ["M9", 362.330, 223.480],
  ["M9", 362.330, 261.480], ["M9", 362.330, 267.480], ["M9", 362.330, 273.480],
  ["M9", 412.330, 11.480], ["M9", 412.330, 17.480], ["M9", 412.330, 23.480],
  ["M9", 412.330, 61.480], ["M9", 412.330, 67.480], ["M9", 412.330, 73.480],
  ["M9", 412.330, 111.480], ["M9", 412.330, 117.480], ["M9", 412.330, 123.480],
  ["M9", 412.330, 161.480], ["M9", 412.330, 167.480], ["M9", 412.330, 173.480],
  ["M9", 412.330, 211.480], ["M9", 412.330, 217.480], ["M9", 412.330, 223.480],
  ["M9", 412.330, 261.480], ["M9", 412.330, 267.480], ["M9", 412.330, 273.480],
  ["M9", 462.330, 11.480], ["M9", 462.330, 17.480], ["M9", 462.330, 23.480],
  ["M9", 462.330, 61.480], ["M9", 462.330, 67.480], ["M9", 462.330, 73.480],
  ["M9", 462.330, 111.480], ["M9", 462.330, 117.480], ["M9", 462.330, 123.480],
  ["M9", 462.330, 161.480], ["M9", 462.330, 167.480], ["M9", 462.330, 173.480],
  ["M9", 462.330, 211.480], ["M9", 462.330, 217.480], ["M9", 462.330, 223.480],
  ["M9", 462.330, 261.480], ["M9", 462.330, 267.480], ["M9", 462.330, 273.480],
  ["M9", 512.330, 11.480], ["M9", 512.330, 17.480], ["M9", 512.330, 23.480],
  ["M9", 512.330, 61.480], ["M9", 512.330, 67.480], ["M9", 512.330, 73.480],
  ["M9", 512.330, 111.480], ["M9", 512.330, 117.480], ["M9", 512.330, 123.480],
  ["M9", 512.330, 161.480], ["M9", 512.330, 167.480], ["M9", 512.330, 173.480],
  ["M9", 512.330, 211.480], ["M9", 512.330, 217.480], ["M9", 512.330, 223.480],
  ["M9", 512.330, 261.480], ["M9", 512.330, 267.480], ["M9", 512.330, 273.480],
  ["M9", 562.330, 11.480], ["M9", 562.330, 17.480], ["M9", 562.330, 23.480],
  ["M9", 562.330, 61.480], ["M9", 562.330, 67.480], ["M9", 562.330, 73.480],
  ["M9", 562.330, 111.480], ["M9", 562.330, 117.480], ["M9", 562.330, 123.480],
  ["M9", 562.330, 161.480], ["M9", 562.330, 167.480], ["M9", 562.330, 173.480],
  ["M9", 562.330, 211.480], ["M9", 562.330, 217.480], ["M9", 562.330, 223.480],
  ["M9", 562.330, 261.480], ["M9", 562.330, 267.480], ["M9", 562.330, 273.480]
]
sources.VSS = [
  ["M9", 6.080, 32.580], ["M9", 6.080, 38.580], ["M9", 6.080, 44.580],
  ["M9", 6.080, 82.580], ["M9", 6.080, 88.580], ["M9", 6.080, 94.580],
  ["M9", 6.080, 132.580], ["M9", 6.080, 138.580], ["M9", 6.080, 144.580],
  ["M9", 6.080, 182.580], ["M9", 6.080, 188.580], ["M9", 6.080, 194.580],
  ["M9", 6.080, 232.580], ["M9", 6.080, 238.580], ["M9", 6.080, 244.580],
  ["M9", 6.080, 282.580], ["M9", 6.080, 288.580], ["M9", 6.080, 294.580],
  ["M9", 56.080, 32.580], ["M9", 56.080, 38.580], ["M9", 56.080, 44.580],
  ["M9", 56.080, 82.580], ["M9", 56.080, 88.580], ["M9", 56.080, 94.580],
  ["M9", 56.080, 132.580], ["M9", 56.080, 138.580], ["M9", 56.080, 144.580],
  ["M9", 56.080, 182.580], ["M9", 56.080, 188.580], ["M9", 56.080, 194.580],
  ["M9", 56.080, 232.580], ["M9", 56.080, 238.580], ["M9", 56.080, 244.580],
  ["M9", 56.080, 282.580], ["M9", 56.080, 288.580], ["M9", 56.080, 294.580],
  ["M9", 106.080, 32.580], ["M9", 106.080, 38.580], ["M9", 106.080, 44.580],
  ["M9", 106.080, 82.580], ["M9", 106.080, 88.580], ["M9", 106.080, 94.580],
  ["M9", 106.080, 132.580], ["M9", 106.080, 138.580], ["M9", 106.080, 144.580],
  ["M9", 106.080, 182.580], ["M9", 106.080, 188.580], ["M9", 106.080, 194.580],
  ["M9", 106.080, 232.580], ["M9", 106.080, 238.580], ["M9", 106.080, 244.580],
  ["M9", 106.080, 282.580], ["M9", 106.080, 288.580], ["M9", 106.080, 294.580],
  ["M9", 156.080, 32.580], ["M9", 156.080, 38.580], ["M9", 156.080, 44.580],
  ["M9", 156.080, 82.580], ["M9", 156.080, 88.580], ["M9", 156.080, 94.580],
  ["M9", 156.080, 132.580], ["M9", 156.080, 138.580], ["M9", 156.080, 144.580],
  ["M9", 156.080, 182.580], ["M9", 156.080, 188.580], ["M9", 156.080, 194.580],
  ["M9", 156.080, 232.580], ["M9", 156.080, 238.580], ["M9", 156.080, 244.580],
  ["M9", 156.080, 282.580], ["M9", 156.080, 288.580], ["M9", 156.080, 294.580],
  ["M9", 206.080, 32.580], ["M9", 206.080, 38.580], ["M9", 206.080, 44.580],
  ["M9", 206.080, 82.580], ["M9", 206.080, 88.580], ["M9", 206.080, 94.580],
  ["M9", 206.080, 132.580], ["M9", 206.080, 138.580], ["M9", 206.080, 144.580],
  ["M9", 206.080, 182.580], ["M9", 206.080, 188.580], ["M9", 206.080, 194.580],
  ["M9", 206.080, 232.580], ["M9", 206.080, 238.580], ["M9", 206.080, 244.580],
  ["M9", 206.080, 282.580], ["M9", 206.080, 288.580], ["M9", 206.080, 294.580],
  ["M9", 256.080, 32.580], ["M9", 256.080, 38.580], ["M9", 256.080, 44.580],
  ["M9", 256.080, 82.580], ["M9", 256.080, 88.580], ["M9", 256.080, 94.580],
  ["M9", 256.080, 132.580], ["M9", 256.080, 138.580], ["M9", 256.080, 144.580],
  ["M9", 256.080, 182.580], ["M9", 256.080, 188.580], ["M9", 256.080, 194.580],
  ["M9", 256.080, 232.580], ["M9", 256.080, 238.580], ["M9", 256.080, 244.580],
  ["M9", 256.080, 282.580], ["M9", 256.080, 288.580], ["M9", 256.080, 294.580],
  ["M9", 306.080, 32.580], ["M9", 306.080, 38.580], ["M9", 306.080, 44.580],
  ["M9", 306.080, 82.580], ["M9", 306.080, 88.580], ["M9", 306.080, 94.580],
  ["M9", 306.080, 132.580], ["M9", 306.080, 138.580], ["M9", 306.080, 144.580],
  ["M9", 306.080, 182.580], ["M9", 306.080, 188.580], ["M9", 306.080, 194.580],
  ["M9", 306.080, 232.580], ["M9", 306.080, 238.580], ["M9", 306.080, 244.580],
  ["M9", 306.080, 282.580], ["M9", 306.080, 288.580], ["M9", 306.080, 294.580],
  ["M9", 356.080, 32.580], ["M9", 356.080, 38.580], ["M9", 356.080, 44.580],
  ["M9", 356.080, 82.580], ["M9", 356.080, 88.580], ["M9", 356.080, 94.580],
  ["M9", 356.080, 132.580], ["M9", 356.080, 138.580], ["M9", 356.080, 144.580],
  ["M9", 356.080, 182.580], ["M9", 356.080, 188.580], ["M9", 356.080, 194.580],
  ["M9", 356.080, 232.580], ["M9", 356.080, 238.580], ["M9", 356.080, 244.580],
  ["M9", 356.080, 282.580], ["M9", 356.080, 288.580], ["M9", 356.080, 294.580],
  ["M9", 406.080, 32.580], ["M9", 406.080, 38.580], ["M9", 406.080, 44.580],
  ["M9", 406.080, 82.580], ["M9", 406.080, 88.580], ["M9", 406.080, 94.580],
  ["M9", 406.080, 132.580], ["M9", 406.080, 138.580], ["M9", 406.080, 144.580],
  ["M9", 406.080, 182.580], ["M9", 406.080, 188.580], ["M9", 406.080, 194.580],
  ["M9", 406.080, 232.580], ["M9", 406.080, 238.580], ["M9", 406.080, 244.580],
  ["M9", 406.080, 282.580], ["M9", 406.080, 288.580], ["M9", 406.080, 294.580],
  ["M9", 456.080, 32.580], ["M9", 456.080, 38.580], ["M9", 456.080, 44.580],
  ["M9", 456.080, 82.580], ["M9", 456.080, 88.580], ["M9", 456.080, 94.580],
  ["M9", 456.080, 132.580], ["M9", 456.080, 138.580], ["M9", 456.080, 144.580],
  ["M9", 456.080, 182.580], ["M9", 456.080, 188.580], ["M9", 456.080, 194.580],
  ["M9", 456.080, 232.580], ["M9", 456.080, 238.580], ["M9", 456.080, 244.580],
  ["M9", 456.080, 282.580], ["M9", 456.080, 288.580], ["M9", 456.080, 294.580],
  ["M9", 506.080, 32.580], ["M9", 506.080, 38.580], ["M9", 506.080, 44.580],
  ["M9", 506.080, 82.580], ["M9", 506.080, 88.580], ["M9", 506.080, 94.580],
  ["M9", 506.080, 132.580], ["M9", 506.080, 138.580], ["M9", 506.080, 144.580],
  ["M9", 506.080, 182.580], ["M9", 506.080, 188.580], ["M9", 506.080, 194.580],
  ["M9", 506.080, 232.580], ["M9", 506.080, 238.580], ["M9", 506.080, 244.580],
  ["M9", 506.080, 282.580], ["M9", 506.080, 288.580], ["M9", 506.080, 294.580],
  ["M9", 556.080, 32.580], ["M9", 556.080, 38.580], ["M9", 556.080, 44.580],
  ["M9", 556.080, 82.580], ["M9", 556.080, 88.580], ["M9", 556.080, 94.580],
  ["M9", 556.080, 132.580], ["M9", 556.080, 138.580], ["M9", 556.080, 144.580],
  ["M9", 556.080, 182.580], ["M9", 556.080, 188.580], ["M9", 556.080, 194.580],
  ["M9", 556.080, 232.580], ["M9", 556.080, 238.580], ["M9", 556.080, 244.580],
  ["M9", 556.080, 282.580], ["M9", 556.080, 288.580], ["M9", 556.080, 294.580]
]
