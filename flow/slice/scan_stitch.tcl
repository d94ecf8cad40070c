source $::env(SLICE_COMMON_DIR)/scan.tcl

# FIRST PLACEMENT
# The pins are fixed from the floorplan on, so the flow's own placement without
# pins does not run. This quick one gives the flops a place to chain them by.
global_placement -density $::env(PLACE_DENSITY) -skip_nesterov_place

# CHAINS
# Four chains of equal length over four strips from west to east, chain k from
# scan_in[k] to scan_out[k].
set gate AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set band [expr {10 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
set chain 0
foreach flops [scan::split_by_x [scan::scan_flops] 4] {
  scan::stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]" scan_mode $gate $band
  incr chain
}
