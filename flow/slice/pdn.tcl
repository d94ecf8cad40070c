source $::env(SLICE_COMMON_DIR)/stack_grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
# The M5 straps are the slice's power pins. VDD and VSS alternate at half the
# stack grid's pitch, so that each strap lies under a column of the top's stacks.
set block [ord::get_db_block]
set core_left [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set strap_width $stack_grid::m5_width
set strap_pitch $stack_grid::m5_pitch
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -starts_with POWER \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$stack_grid::m5_offset - $core_left}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMS
# Their VDD and VSS stripes run on M4 across the macro, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
