# The power sources are generated from the slice LEF and the stack grid; the
# run checks that the committed copy equals the one just built.
include = ["signoff/wdec_slice.limits.toml", "signoff/wdec_slice.power.toml"]
design = "designs/wdec_slice.json"

[files]
synth = "build/synth/wdec_slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[rebuilt]]
committed = "signoff/wdec_slice.power.toml"
built = "build/slice/stack_sources.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["views/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/sram/fakeram7_256x32.sv"]

# PORT BUDGETS
# Derived from the top's floorplan in the integration notes, section "Slice
# port budgets". Each counts outside the slice from the mean clock arrival at
# its port registers.
[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.180]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The scan inputs stand still in functional mode, but are timed against the
# core clock so that the layout repairs their hold for shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, "ICGx1_ASAP7_75t_R/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops, stitches the chains and ties the clock gates' test enables to scan_mode"
