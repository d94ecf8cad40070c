# CORE CLOCK
create_clock -name core_clk -period 820 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST MODE
# Functional mode holds scan_mode low, which opens no clock gate and keeps the
# scan outputs at 0.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each budget is the time outside the slice, counted from the mean clock
# arrival at the slice's port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# LINK, FROM THE EDGE STATION AT THE NORTH PINS
set link_inputs [get_ports {lnk_data[*] lnk_tag[*] lnk_valid}]
set_input_delay {*}$outside -max 180 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 [get_ports lnk_ready]
set_output_delay {*}$outside -min 0 [get_ports lnk_ready]

# RESET, FROM A FLOP OF THE TOP BESIDE THE SLICE
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# WEIGHT BUS, THROUGH THE SOUTH EDGE BAND
set weight_outputs [get_ports {wt_data[*] wt_valid}]
set_output_delay {*}$outside -max 430 $weight_outputs
set_output_delay {*}$outside -min 0 $weight_outputs
set_input_delay {*}$outside -max 380 [get_ports wt_credit]
set_input_delay {*}$outside -min 0 [get_ports wt_credit]

# STATUS, TO THE COUNTERS IN THE SPINE
set status_outputs [get_ports {stat_beat stat_stall stat_err[*]}]
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# SCAN INPUTS
# scan_in stands still in functional mode. It is timed against the core clock
# all the same, because the layout repairs hold with this file alone and the
# chain inputs need that repair in shift mode.
set_input_delay {*}$outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]

# scan_en stands still in functional mode but is not held by case analysis,
# so that its paths to the scan flops are timed, and hold is left to shift
# mode. The top bounds it at one period from its own port, across the trunk
# to the western slices (about 290 ps) and the slice's tree. The slice takes
# 440 ps of that: with the whole period here, its tree took 560 ps and the
# flat path missed by 98.3 ps at SS.
set_max_delay 440 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
