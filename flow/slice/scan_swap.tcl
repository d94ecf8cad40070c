source $::env(SLICE_COMMON_DIR)/scan.tcl

scan::swap_flops scan_en
scan::connect_clock_gates scan_mode
