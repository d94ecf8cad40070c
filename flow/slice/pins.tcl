set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pin centres go on M5 tracks (offset 0.012, pitch 0.048). Pins are 0.4 um
# long, so that the top can drop a via onto each inside the band that
# keepouts.tcl leaves free of M6. At the least length (0.084 um) the top's
# router found no access point on them.
proc place_on_track {name x y} {
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
}

# NORTH EDGE
# The link, clock, reset, status and scan pins face the spine. The clock is in
# the middle, the link word spreads to both sides of it, and the chains' ends
# are outermost, west chains west.
set pitch 0.48
set west [concat {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_mode stat_beat stat_stall} \
  [bits stat_err 0 4] [bits lnk_data 0 31]]
set east [concat [bits lnk_data 32 63] [bits lnk_tag 0 3] {lnk_valid lnk_ready rst_n scan_en} \
  {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]
set middle [expr {$width / 2}]
place_on_track clk $middle $height
set offset [llength $west]
foreach name $west {
  place_on_track $name [expr {$middle - $offset * $pitch}] $height
  incr offset -1
}
set offset 1
foreach name $east {
  place_on_track $name [expr {$middle + $offset * $pitch}] $height
  incr offset
}

# SOUTH EDGE
# Lane k's 64 weight bits spread over the k-th quarter in bit order. The scale,
# valid and credit sit in the middle, where lanes 1 and 2 meet.
set centre [concat wt_credit [bits wt_data 256 263] wt_valid]
set centre_half [expr {([llength $centre] + 1) * $pitch / 2}]
set offset 1
foreach name $centre {
  place_on_track $name [expr {$middle - $centre_half + $offset * $pitch}] 0
  incr offset
}
set corner 2.0
for {set lane 0} {$lane < 4} {incr lane} {
  set start [expr {max($lane * $width / 4, $corner)}]
  set end [expr {min(($lane + 1) * $width / 4, $width - $corner)}]
  if {$lane == 1} {
    set end [expr {$middle - $centre_half}]
  }
  if {$lane == 2} {
    set start [expr {$middle + $centre_half}]
  }
  set step [expr {($end - $start) / 64}]
  for {set bit 0} {$bit < 64} {incr bit} {
    place_on_track "wt_data\[[expr {64 * $lane + $bit}]\]" [expr {$start + ($bit + 0.5) * $step}] 0
  }
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 811 "Pins without a place in the plan: $unplaced"
}
