source $::env(SLICE_COMMON_DIR)/stack_grid.tcl

# STATIC IR DROP AT THE STACKS
# Each net is fed only where the top's via stacks land on its M5 straps, so the
# drop along the straps between stacks is counted here.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
foreach net_name {VDD VSS} voltage [list $::env(VOLTAGE) 0.0] {
  set sources_name $::env(OBJECTS_DIR)/stacks_$net_name.csv
  set sources [open $sources_name w]
  foreach point [stack_grid::points $net_name $width $height] {
    puts $sources [format "%.3f,%.3f,%.3f,%.3f" {*}$point $stack_grid::m5_width $voltage]
  }
  close $sources
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $sources_name -error_file $::env(REPORTS_DIR)/ir_$net_name.rpt \
    -voltage_file $::env(REPORTS_DIR)/ir_$net_name.csv
}
