foreach lef $::env(SLICE_ACCESS_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set slice [$db findMaster wdec_slice]
set micron [$tech getDbUnitsPerMicron]

# TEST DIE
# Two slices as the top places them, one in R0 and one mirrored (MX) above it,
# with a margin of 4.8 um all round, which keeps the pins on the M5 tracks.
# Each net joins a pin of one slice to the same pin of the other.
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip access_test]
set margin [expr {round(4.8 * $micron)}]
set width [$slice getWidth]
set height [$slice getHeight]
$block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {2 * $height + 3 * $margin}]]
set pins 0
foreach name {south north} orientation {R0 MX} y [list $margin [expr {$height + 2 * $margin}]] {
  set inst [odb::dbInst_create $block $slice u_$name]
  $inst setOrient $orientation
  $inst setLocation $margin $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$block findNet $pin_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $pin_name]
    }
    $iterm connect $net
    incr pins
  }
}

# ACCESS POINTS
# The top routes signals on M2 to M7.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
pin_access
set missing {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$pins == 0 || [llength $missing] > 0} {
  utl::error FLW 841 "[llength $missing] of $pins slice pins have no access point: [lrange $missing 0 9]"
}
utl::info FLW 840 "Every one of $pins slice pins has an access point."
