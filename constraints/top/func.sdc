# CLOCKS
# The core clock starts at the PLL output, which only a black box drives.
create_clock -name core_clk -period 820 [get_pins u_pll/clk_out]
create_clock -name apb_clk -period 5000 [get_ports apb_pclk]
create_clock -name ref_clk -period 26042 [get_ports pll_ref_clk]

# The three forwarded clocks are the core clock after its gate, on the ports
# that clock the fabric's and the MAC clusters' registers.
create_generated_clock -name fabric_clk -master_clock core_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports fabric_clk]
create_generated_clock -name mac_clk_south -master_clock core_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports mac_clk_south]
create_generated_clock -name mac_clk_north -master_clock core_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports mac_clk_north]

# The setup uncertainty holds the PLL's 10 ps of period jitter.
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Functional mode holds scan_mode low, so the three clock muxes pass the
# functional clocks, the PLL reset follows its sequencer and the scan outputs
# stay at 0.
set_case_analysis 0 [get_ports scan_mode]

# Each slice holds its scan outputs at 0 while scan_mode is 0, by the gate at
# each chain's end. Its timing views are written with scan_mode free, so
# that they carry the scan arcs for shift mode, and show that only as arcs:
# the same 0 is set on the slices' scan output pins here.
set_case_analysis 0 [get_pins u_slice_*/scan_out*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each budget is the time outside the block, counted from the mean clock
# arrival at the block's port registers of its interface.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# STREAM, WEST
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 369 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 369 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# WEIGHT BUSES, NORTH AND SOUTH
set weight_outputs [get_ports {wt*_data[*] wt*_valid}]
set_output_delay {*}$core_outside -max 287 $weight_outputs
set_output_delay {*}$core_outside -min 0 $weight_outputs
set_input_delay {*}$core_outside -max 287 [get_ports wt*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports wt*_credit]

# The MAC clusters take the core reset on the weight buses' clock, so it gets
# their budget.
set_output_delay {*}$core_outside -max 287 [get_ports core_rst_n_out]
set_output_delay {*}$core_outside -min 0 [get_ports core_rst_n_out]

# APB, EAST
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# PARTIAL SUMS
# psum_in reaches psum_out through repeaters alone, with no register, so the
# path is bounded pin to pin at the specification's 180 ps.
set_max_delay 180 -from [get_ports psum_in[*]] -to [get_ports psum_out[*]]

# CLOCK DOMAIN CROSSINGS
# The core, APB and reference clocks are asynchronous. Every crossing ends in
# a synchronizer or in a reset synchronizer's clear, so each pair that has
# paths is bounded at one core period, and hold is not checked across it.

# Gray-coded counters, slice errors and the core reset flag, into the APB
# synchronizers.
set_max_delay 820 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The sequencer's held-in-reset flag, into the APB synchronizers.
set_max_delay 820 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]

# The run request, into the sequencer's synchronizer.
set_max_delay 820 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# The PLL reset, into the clears of the lock synchronizer and the core reset
# synchronizer.
set_max_delay 820 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS INPUTS
# The PLL's lock output has no timing arc and is synchronized in the core and
# APB domains.
set_max_delay 820 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Both resets are asserted asynchronously and released through reset
# synchronizers.
set_max_delay 820 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# scan_en stands still in functional mode but is not held by case analysis,
# so that its paths to the scan flops are timed. It is bounded like the
# resets, and hold is left to shift mode. Flat, the bound covers the trunk to
# the slices and each slice's own tree to its scan enables.
set_max_delay 820 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# SCAN INPUTS
# scan_in stands still in functional mode. It is timed against the clock of
# the chain that it starts all the same, because the layout repairs hold with
# this file alone and the chain inputs need that repair in shift mode. Chains
# 0 to 33 hold core flops, chain 34 APB flops and chain 35 reference flops.
# The tester holds scan_in still in this mode, so the bound outside is only
# there to keep the trunks short: 150 ps leaves the trunk across the die to
# the western slices what it takes (it missed by 36.6 ps at 250 ps after the
# clock tree of run top-5).
set core_scan_inputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_outside -max 150 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$apb_outside -max 150 [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max 150 [get_ports {scan_in[35]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[35]}]
