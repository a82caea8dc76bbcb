# Artesian-SEQ slice sign-off

include = "signoff/seq_slice.limits.toml"
design = "designs/seq_slice.json"

[[mode]]
name = "func"
sdc = ["sdc/seq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/seq_slice_shift.sdc"]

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

[files]
synth = "build/seq_slice/synth/seq_slice.v"
def = "build/seq_slice/6_place.def"
