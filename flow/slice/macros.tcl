set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $micron}]

# Macros go on the site grid across and on a 2.16 um grid up the core, which
# puts their M4 pins on M4 tracks and their edges on row boundaries.
proc place_sram {inst x y orientation} {
  set x [expr {0.054 * floor($x / 0.054 + 1e-6)}]
  set y [expr {2.16 * round($y / 2.16)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 812 [format "%s %s at (%.3f %.3f), %s." [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

proc size_um {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# FIND THE MACROS
set codebook [dict create]
set pages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    if {![regexp {copy[^0-9/.]*([0-9]+)} $name -> copy] || ![regexp {(even|odd)} $name -> bank]} {
      utl::error FLW 813 "Codebook macro $name names no copy and bank."
    }
    dict set codebook $copy $bank $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend pages $inst
  }
}
set pages [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $pages]
if {[lsort [dict keys $codebook]] ne {0 1} || [llength $pages] != 2} {
  utl::error FLW 814 "Expected codebook copies 0 and 1 and two group-parameter pages."
}

# CODEBOOK
# Each copy stands against the side edge of its half, even bank above odd,
# with its pins (the left edge in R0) turned towards the middle of the slice.
# The banks stand one grid step apart, because the wires to the end pins of
# abutted banks break M4 spacing to the other bank.
lassign [size_um [dict get $codebook 0 even]] sram_width sram_height
set gap 2.16
set bottom [expr {$core_middle - $sram_height - $gap / 2}]
set top [expr {$bottom + $sram_height + $gap}]
place_sram [dict get $codebook 0 even] $core_left $top MY
place_sram [dict get $codebook 0 odd] $core_left $bottom MY
place_sram [dict get $codebook 1 even] [expr {$core_right - $sram_width}] $top R0
place_sram [dict get $codebook 1 odd] [expr {$core_right - $sram_width}] $bottom R0

# GROUP-PARAMETER PAGES
# Both pages face a channel in the middle of the slice that holds their reader
# and loader, page 0 on the west side. The channel keeps rows of at least 14 um
# between the macro halos, because tapcell leaves shorter rows without taps.
set channel 20.0
lassign [size_um [lindex $pages 0]] page_width page_height
set bottom [expr {$core_middle - $page_height / 2}]
place_sram [lindex $pages 0] [expr {$die_middle - $channel / 2 - $page_width}] $bottom MY
place_sram [lindex $pages 1] [expr {$die_middle + $channel / 2}] $bottom R0
