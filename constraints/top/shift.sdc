# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The clock muxes put scan_clk on all three trees, so the forwarded clocks
# carry it too.
create_generated_clock -name fabric_clk -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports fabric_clk]
create_generated_clock -name mac_clk_south -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports mac_clk_south]
create_generated_clock -name mac_clk_north -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_ports mac_clk_north]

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
# Every clocked port is timed against scan_clk with 3 ns outside, the scan
# ports included.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid wt*_credit apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set shift_outputs [get_ports {scan_out[*] s_axis_tready wt*_data[*] wt*_valid core_rst_n_out apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# PARTIAL SUMS
# psum_in reaches psum_out through repeaters alone, with no register, so the
# path is bounded pin to pin at the specification's 180 ps in every mode.
set_max_delay 180 -from [get_ports psum_in[*]] -to [get_ports psum_out[*]]

# ASYNCHRONOUS INPUTS
# The PLL is held in reset, but its lock output has no timing arc and still
# reaches the lock and APB synchronizers.
set_max_delay 820 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Both resets are asserted asynchronously and released through reset
# synchronizers, which scan_clk clocks in this mode.
set_max_delay 820 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
