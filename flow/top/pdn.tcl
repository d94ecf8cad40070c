source $::env(TOP_FLOW_DIR)/plan.tcl

# SUPPLY NETS
# VDD_PLL reaches only the PLL, from its own M9 straps and bumps. Ground is
# shared with the core.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL

# M8 STRAPS
# Each net has a strap every strap_pitch, on the rows of the slices' stack
# grid, so that the via stacks land on the slices' M5 straps where the slice
# IR run feeds them. The north row is mirrored, and the spine height keeps
# its stack rows on the same straps.
set m8_width $::stack_grid::m8_width
set m8_pitch $::plan::strap_pitch
set m8_offset [expr {fmod($::plan::south_y + $::plan::strap_offset - $::plan::core_margin, $m8_pitch)}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]

# M9 STRAPS AND BUMPS
# Bumps sit on the M9 straps, VDD and VSS alternating across the die, each
# rail every bump_pitch in both directions.
set bump_pitch 40.0
set m9_width 1.6
set m9_pitch [expr {$bump_pitch / 2}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -nets {VDD VSS} -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {$m9_pitch / 4}] -nets {VDD VSS} -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Only vias: the slices' M5 supply pins meet the top's M8 straps.
define_pdn_grid -name slices -macro -cells wdec_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.114

# PLL
# An M8 obstruction over the PLL keeps the core's M8 straps off it, where
# they would run between the PLL's own M8 pins and could short to VDD_PLL.
# It is removed again once the grid is built (pdn_done.tcl).
set micron $::plan::micron
odb::dbObstruction_create [ord::get_db_block] \
  [[[ord::get_db] getTech] findLayer M8] \
  [expr {round(($::plan::pll_x - 1.0) * $micron)}] [expr {round(($::plan::pll_y - 1.0) * $micron)}] \
  [expr {round(($::plan::pll_x + $::plan::pll_width + 1.0) * $micron)}] \
  [expr {round(($::plan::pll_y + $::plan::pll_height + 1.0) * $micron)}]

# Two M9 straps of VDD_PLL over the PLL carry its two bumps down to its M8
# pins. They lie midway between the core's M9 columns, so no VDD strap
# touches them, and the core's M9 VSS straps that cross the PLL take its
# ground.
set pll_left [expr {$::plan::pll_x - $::plan::core_margin + 2 * $m9_width}]
set vdd_pll_offset [expr {ceil(($pll_left - $m9_pitch / 2) / $m9_pitch) * $m9_pitch + $m9_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $vdd_pll_offset \
  -nets VDD_PLL -number_of_straps 2
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains CORE -halo 0
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

# BUMPS
# The bump list is written for the sign-off drop analysis, as feed points on
# the M9 straps. Each rail has a bump every bump_pitch across and up the die,
# VSS half a pitch up from VDD, and VDD_PLL one on each of its two straps.
set first_vdd [expr {$::plan::core_margin + $m9_pitch / 4}]
set first_vss [expr {$first_vdd + $m9_width + $m9_spacing}]
set bumps {}
foreach net {VDD VSS} first_x [list $first_vdd $first_vss] first_y [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set points {}
  for {set x $first_x} {$x < $::plan::die_width - $::plan::core_margin} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $::plan::die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  lappend bumps "sources.$net = \[[join $points {, }]\]"
}
set points {}
set pll_middle [expr {$::plan::pll_y + $::plan::pll_height / 2}]
foreach strap {0 1} {
  lappend points [format {["M9", %.3f, %.3f]} [expr {$::plan::core_margin + $vdd_pll_offset + $strap * $m9_pitch}] $pll_middle]
}
lappend bumps "sources.VDD_PLL = \[[join $points {, }]\]"
set channel [open $::env(TOP_BUMPS) w]
puts $channel [join $bumps "\n"]
close $channel
