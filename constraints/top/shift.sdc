# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The clock muxes put scan_clk on all three trees, so the forwarded clocks
# carry it too.
create_generated_clock -name fabric_clk -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports fabric_clk]
create_generated_clock -name mac_clk_south -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports mac_clk_south]
create_generated_clock -name mac_clk_north -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports mac_clk_north]

# SHIFT DOMAINS
# scan_clk reaches the APB registers and the two reference-clock registers
# through their own clock muxes and short trees, and the core registers
# through the core mux, the core clock gate and the trunk, some 300 ps later.
# A generated clock at each of the two muxes' outputs names the first two
# groups, so that the ports of the APB chain and the APB port registers count
# from the mean of their own registers. Against the mean of all the top's
# registers, apb_prdata missed hold by 252.7 ps in flat timing.
create_generated_clock -name scan_apb_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clock_reset.u_apb_clock_mux.u_mux/Y}]
create_generated_clock -name scan_ref_clk -source [get_ports scan_clk] -divide_by 1 \
  [get_pins {u_clock_reset.u_ref_clock_mux.u_mux/Y}]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# scan_mode selects scan_clk at the three clock muxes, opens every clock gate
# and holds the PLL in reset.
set_case_analysis 1 [get_ports scan_mode]

# scan_en puts every scan flop into shift, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every clocked port is timed against the shift clock of its registers with
# 3 ns outside, the scan ports included: chains 0 to 33 hold core flops,
# chain 34 APB flops and chain 35 reference flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set apb_outside [at_mean_arrival scan_apb_clk]
set ref_outside [at_mean_arrival scan_ref_clk]

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set shift_inputs [concat $core_scan_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid wt*_credit}]]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [concat $core_scan_outputs [get_ports {s_axis_tready wt*_data[*] wt*_valid core_rst_n_out}]]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

set apb_inputs [get_ports {scan_in[34] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {scan_out[34] apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_input_delay {*}$ref_outside -max 3000 [get_ports {scan_in[35]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ref_outside -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[35]}]

# PARTIAL SUMS
# psum_in reaches psum_out through repeaters alone, with no register, so the
# path is bounded pin to pin at the specification's 180 ps in every mode.
set_max_delay 180 -from [get_ports psum_in[*]] -to [get_ports psum_out[*]]

# DOMAIN CROSSINGS
# In shift, scan_en holds every scan flop on its scan input, and no chain
# crosses between the three domains (chains 0 to 33 core flops, 34 APB flops,
# 35 reference flops, as the stitch script builds them and the scan shift
# simulation shifts them). The only paths between the domains are then the
# functional crossings into synchronizers, which shift never captures. They
# are bounded as in the functional mode, at one core period, and hold is not
# checked across them: with the generated clocks of one source, the reference
# flag into the APB synchronizer read -1.8 ps of hold at FF in flat timing.
# The PLL reset, which crosses from the reference group into the core reset
# synchronizer in the functional mode, is masked by scan_mode here, so that
# pair has no path.
set_max_delay 820 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks scan_apb_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks scan_apb_clk]
set_max_delay 820 -ignore_clock_latency -from [get_clocks scan_ref_clk] -to [get_clocks scan_apb_clk]
set_false_path -hold -from [get_clocks scan_ref_clk] -to [get_clocks scan_apb_clk]
set_max_delay 820 -ignore_clock_latency -from [get_clocks scan_apb_clk] -to [get_clocks scan_ref_clk]
set_false_path -hold -from [get_clocks scan_apb_clk] -to [get_clocks scan_ref_clk]

# ASYNCHRONOUS INPUTS
# The PLL is held in reset, but its lock output has no timing arc and still
# reaches the lock and APB synchronizers.
set_max_delay 820 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Both resets are asserted asynchronously and released through reset
# synchronizers, which scan_clk clocks in this mode.
set_max_delay 820 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
