kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.82
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_weights_per_lane_cycle"
min = 7.0

[[goal]]
figure = "die_area_um2"
max = 13475
