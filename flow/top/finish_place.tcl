# SETUP REPAIR
# The flow's placement repairs only slew, load and fanout. A setup repair
# runs here, before the placement is written, and hold waits for the tree.
repair_timing_helper -setup
detailed_placement

# REGIONS
# The link stages' regions have done their work once the cells stand in
# them, and later legalisation moves them little. They are taken out here:
# OpenROAD's placement check, which the sign-off runs, stops on a layout that
# holds them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

# PLACED DEF
# The early sign-off run and the floorplan check read the placement as DEF.
file mkdir [file dirname $::env(TOP_PLACED_DEF)]
write_def $::env(TOP_PLACED_DEF)

# CELL COUNT
set block [ord::get_db_block]
set cells 0
set flops 0
set buffers 0
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    incr physical
  } else {
    incr cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
}

# TIMING AT SS
set report $::env(REPORTS_DIR)/3_top_place.rpt
set worst [sta::worst_slack -max -scene slow]
set total [sta::total_negative_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
set register_path [lindex [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -sort_by_slack] 0]
set summary [format "Placed top: setup WNS %.1f ps, TNS %.1f ps at SS (register to register %.1f ps), hold WNS %.1f ps at FF, %d cells (%d flops, %d buffers), %d macros, %d taps and end caps." \
  $worst $total [get_property $register_path slack] $hold $cells $flops $buffers $macros $physical]
utl::info FLW 950 $summary

set channel [open $report w]
puts $channel $summary
close $channel
report_design_area >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -from [get_ports psum_in*] -to [get_ports psum_out*] -path_delay max -corner slow -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report

# PARTIAL SUMS ON M7
# The placement estimate prices every wire at the mean RC of the layers. The
# psum wires can only run on M7 over the slices, so they are timed once more
# with the RC of M7, which the routed top will see.
set_wire_rc -signal -layer M7
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nPartial sums with M7 wire RC"
close $channel
report_checks -from [get_ports psum_in*] -to [get_ports psum_out*] -path_delay max -corner slow -digits 1 >> $report
set path [lindex [find_timing_paths -from [get_ports psum_in*] -to [get_ports psum_out*] -path_delay max] 0]
utl::info FLW 951 [format "Partial sums with M7 wire RC: worst slack %.1f ps." [get_property $path slack]]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
