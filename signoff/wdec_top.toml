include = "signoff/wdec_top.limits.toml"
design = "designs/wdec_top.json"

[files]
synth = "build/synth/wdec_top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# MACROS
[[macro]]
name = "npu_pll"
lef = "views/pll/npu_pll.lef"
lib = { slow = "views/pll/npu_pll_ss.lib", typical = "views/pll/npu_pll_tt.lib", fast = "views/pll/npu_pll_ff.lib" }
model = ["views/pll/npu_pll.sv"]

[[macro]]
name = "wdec_slice"
lef = "build/slice/views/wdec_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/wdec_slice_slow.lib", typical = "build/slice/views/wdec_slice_typical.lib", fast = "build/slice/views/wdec_slice_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["views/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/sram/fakeram7_256x32.sv"]

# PORT BUDGETS
# The core reset leaves for the MAC clusters, so it takes the weight buses'
# budget.
[[timing.port]]
name = "core_rst_n_out"
modes = ["func"]
output_ns = [0.0, 0.287]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The scan inputs stand still in functional mode, but are timed against the
# clock of the chain that each starts, so that the layout repairs their hold
# for shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_pll_sequencer.pll_reset*"]
modes = ["func"]
reason = "the PLL reset clears the lock synchronizer and holds the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.*"]
reason = "Gray-coded status counters, one synchronizer a bit, so a read returns a value that the counter held"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_*"]
to = ["u_apb_regs.*"]
modes = ["func"]
reason = "sticky error bits of the slices, which only rst_n clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.*"]
reason = "the core reset flag for PLL_STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll"]
reason = "the PLL's asynchronous lock output"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_pll_sequencer.held_in_reset*"]
reason = "the sequencer's held-in-reset flag for PLL_STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.pll_run*"]
reason = "the run request, which the sequencer samples"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the top's own chains and those of the slices"
