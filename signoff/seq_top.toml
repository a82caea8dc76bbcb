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
  ["M9", 12.330, 7.580], ["M9", 12.330, 13.580], ["M9", 12.330, 19.580],
  ["M9", 12.330, 57.580], ["M9", 12.330, 63.580], ["M9", 12.330, 69.580],
  ["M9", 12.330, 107.580], ["M9", 12.330, 113.580], ["M9", 12.330, 119.580],
  ["M9", 12.330, 157.580], ["M9", 12.330, 163.580], ["M9", 12.330, 169.580],
  ["M9", 12.330, 207.580], ["M9", 12.330, 213.580], ["M9", 12.330, 219.580],
  ["M9", 12.330, 257.580], ["M9", 12.330, 263.580], ["M9", 12.330, 269.580],
  ["M9", 62.330, 7.580], ["M9", 62.330, 13.580], ["M9", 62.330, 19.580],
  ["M9", 62.330, 57.580], ["M9", 62.330, 63.580], ["M9", 62.330, 69.580],
  ["M9", 62.330, 107.580], ["M9", 62.330, 113.580], ["M9", 62.330, 119.580],
  ["M9", 62.330, 157.580], ["M9", 62.330, 163.580], ["M9", 62.330, 169.580],
  ["M9", 62.330, 207.580], ["M9", 62.330, 213.580], ["M9", 62.330, 219.580],
  ["M9", 62.330, 257.580], ["M9", 62.330, 263.580], ["M9", 62.330, 269.580],
  ["M9", 112.330, 7.580], ["M9", 112.330, 13.580], ["M9", 112.330, 19.580],
  ["M9", 112.330, 57.580], ["M9", 112.330, 63.580], ["M9", 112.330, 69.580],
  ["M9", 112.330, 107.580], ["M9", 112.330, 113.580], ["M9", 112.330, 119.580],
  ["M9", 112.330, 157.580], ["M9", 112.330, 163.580], ["M9", 112.330, 169.580],
  ["M9", 112.330, 207.580], ["M9", 112.330, 213.580], ["M9", 112.330, 219.580],
  ["M9", 112.330, 257.580], ["M9", 112.330, 263.580], ["M9", 112.330, 269.580],
  ["M9", 162.330, 7.580], ["M9", 162.330, 13.580], ["M9", 162.330, 19.580],
  ["M9", 162.330, 57.580], ["M9", 162.330, 63.580], ["M9", 162.330, 69.580],
  ["M9", 162.330, 107.580], ["M9", 162.330, 113.580], ["M9", 162.330, 119.580],
  ["M9", 162.330, 157.580], ["M9", 162.330, 163.580], ["M9", 162.330, 169.580],
  ["M9", 162.330, 207.580], ["M9", 162.330, 213.580], ["M9", 162.330, 219.580],
  ["M9", 162.330, 257.580], ["M9", 162.330, 263.580], ["M9", 162.330, 269.580],
  ["M9", 212.330, 7.580], ["M9", 212.330, 13.580], ["M9", 212.330, 19.580],
  ["M9", 212.330, 57.580], ["M9", 212.330, 63.580], ["M9", 212.330, 69.580],
  ["M9", 212.330, 107.580], ["M9", 212.330, 113.580], ["M9", 212.330, 119.580],
  ["M9", 212.330, 157.580], ["M9", 212.330, 163.580], ["M9", 212.330, 169.580],
  ["M9", 212.330, 207.580], ["M9", 212.330, 213.580], ["M9", 212.330, 219.580],
  ["M9", 212.330, 257.580], ["M9", 212.330, 263.580], ["M9", 212.330, 269.580],
  ["M9", 262.330, 7.580], ["M9", 262.330, 13.580], ["M9", 262.330, 19.580],
  ["M9", 262.330, 57.580], ["M9", 262.330, 63.580], ["M9", 262.330, 69.580],
  ["M9", 262.330, 107.580], ["M9", 262.330, 113.580], ["M9", 262.330, 119.580],
  ["M9", 262.330, 157.580], ["M9", 262.330, 163.580], ["M9", 262.330, 169.580],
  ["M9", 262.330, 207.580], ["M9", 262.330, 213.580], ["M9", 262.330, 219.580],
  ["M9", 262.330, 257.580], ["M9", 262.330, 263.580], ["M9", 262.330, 269.580],
  ["M9", 312.330, 7.580], ["M9", 312.330, 13.580], ["M9", 312.330, 19.580],
  ["M9", 312.330, 57.580], ["M9", 312.330, 63.580], ["M9", 312.330, 69.580],
  ["M9", 312.330, 107.580], ["M9", 312.330, 113.580], ["M9", 312.330, 119.580],
  ["M9", 312.330, 157.580], ["M9", 312.330, 163.580], ["M9", 312.330, 169.580],
  ["M9", 312.330, 207.580], ["M9", 312.330, 213.580], ["M9", 312.330, 219.580],
  ["M9", 312.330, 257.580], ["M9", 312.330, 263.580], ["M9", 312.330, 269.580],
  ["M9", 362.330, 7.580], ["M9", 362.330, 13.580], ["M9", 362.330, 19.580],
  ["M9", 362.330, 57.580], ["M9", 362.330, 63.580], ["M9", 362.330, 69.580],
  ["M9", 362.330, 107.580], ["M9", 362.330, 113.580], ["M9", 362.330, 119.580],
  ["M9", 362.330, 157.580], ["M9", 362.330, 163.580], ["M9", 362.330, 169.580],
  ["M9", 362.330, 207.580], ["M9", 362.330, 213.580], ["M9", 362.330, 219.580],
  ["M9", 362.330, 257.580], ["M9", 362.330, 263.580], ["M9", 362.330, 269.580],
  ["M9", 412.330, 7.580], ["M9", 412.330, 13.580], ["M9", 412.330, 19.580],
  ["M9", 412.330, 57.580], ["M9", 412.330, 63.580], ["M9", 412.330, 69.580],
  ["M9", 412.330, 107.580], ["M9", 412.330, 113.580], ["M9", 412.330, 119.580],
  ["M9", 412.330, 157.580], ["M9", 412.330, 163.580], ["M9", 412.330, 169.580],
  ["M9", 412.330, 207.580], ["M9", 412.330, 213.580], ["M9", 412.330, 219.580],
  ["M9", 412.330, 257.580], ["M9", 412.330, 263.580], ["M9", 412.330, 269.580],
  ["M9", 462.330, 7.580], ["M9", 462.330, 13.580], ["M9", 462.330, 19.580],
  ["M9", 462.330, 57.580], ["M9", 462.330, 63.580], ["M9", 462.330, 69.580],
  ["M9", 462.330, 107.580], ["M9", 462.330, 113.580], ["M9", 462.330, 119.580],
  ["M9", 462.330, 157.580], ["M9", 462.330, 163.580], ["M9", 462.330, 169.580],
  ["M9", 462.330, 207.580], ["M9", 462.330, 213.580], ["M9", 462.330, 219.580],
  ["M9", 462.330, 257.580], ["M9", 462.330, 263.580], ["M9", 462.330, 269.580],
  ["M9", 512.330, 7.580], ["M9", 512.330, 13.580], ["M9", 512.330, 19.580],
  ["M9", 512.330, 57.580], ["M9", 512.330, 63.580], ["M9", 512.330, 69.580],
  ["M9", 512.330, 107.580], ["M9", 512.330, 113.580], ["M9", 512.330, 119.580],
  ["M9", 512.330, 157.580], ["M9", 512.330, 163.580], ["M9", 512.330, 169.580],
  ["M9", 512.330, 207.580], ["M9", 512.330, 213.580], ["M9", 512.330, 219.580],
  ["M9", 512.330, 257.580], ["M9", 512.330, 263.580], ["M9", 512.330, 269.580],
  ["M9", 562.330, 7.580], ["M9", 562.330, 13.580], ["M9", 562.330, 19.580],
  ["M9", 562.330, 57.580], ["M9", 562.330, 63.580], ["M9", 562.330, 69.580],
  ["M9", 562.330, 107.580], ["M9", 562.330, 113.580], ["M9", 562.330, 119.580],
  ["M9", 562.330, 157.580], ["M9", 562.330, 163.580], ["M9", 562.330, 169.580],
  ["M9", 562.330, 207.580], ["M9", 562.330, 213.580], ["M9", 562.330, 219.580],
  ["M9", 562.330, 257.580], ["M9", 562.330, 263.580], ["M9", 562.330, 269.580]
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
