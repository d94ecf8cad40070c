namespace eval ::plan {

  # TARGETS
  variable channel 10.0
  variable spine_least 56.0
  variable band 5.0
  variable side 2.0
  variable pll_halo 6.0
  variable core_margin 1.08

  # The psum repeaters are of the fastest flavour, SLVT, because three of them
  # and 220 um of wire must fit in 180 ps at SS. The 1536 of them are about
  # 6% of the cells, well inside the SLVT share.
  variable repeater_cell BUFx6f_ASAP7_75t_SL

  # MASTERS AND GRID
  variable db [ord::get_db]
  variable micron [[$db getTech] getDbUnitsPerMicron]
  variable slice_master [$db findMaster wdec_slice]
  variable pll_master [$db findMaster npu_pll]
  variable site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
  variable site_width [expr {double([$site getWidth]) / $micron}]
  variable row_height [expr {double([$site getHeight]) / $micron}]
  variable slice_width [expr {double([$slice_master getWidth]) / $micron}]
  variable slice_height [expr {double([$slice_master getHeight]) / $micron}]
  variable pll_width [expr {double([$pll_master getWidth]) / $micron}]
  variable pll_height [expr {double([$pll_master getHeight]) / $micron}]
}

# Lengths are rounded up to whole sites across and whole rows up.
proc ::plan::sites {length} {
  variable site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}

proc ::plan::rows {length} {
  variable row_height
  return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

namespace eval ::plan {

  # COLUMNS
  # Slice columns sit on a common multiple of the site width and the M5
  # pitch, so that the slice pins fall on the top's M5 tracks.
  set pitch [[[$db getTech] findLayer M5] getPitch]
  set step [$site getWidth]
  set a $pitch
  set b $step
  while {$b != 0} {
    set remainder [expr {$a % $b}]
    set a $b
    set b $remainder
  }
  variable column_step [expr {double($pitch / $a * $step) / $micron}]
  variable column_x {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$side + $column * ($slice_width + $channel)}]
    lappend column_x [expr {ceil($x / $column_step - 1e-6) * $column_step}]
  }
  variable core_width [sites [expr {[lindex $column_x 3] + $slice_width + [lindex $column_x 0] - 2 * $core_margin}]]
  variable die_width [expr {$core_width + 2 * $core_margin}]

  # ROWS OF SLICES AND SPINE
  # The spine is stretched from its least height until the stack grid of the
  # mirrored north row falls on the same M8 straps as that of the south row:
  # the south row puts stack row k at south_y + offset + k * pitch, the north
  # row at north_y + slice_height - offset - k * pitch.
  variable south_y [expr {$core_margin + [rows [expr {$band - $core_margin}]]}]
  uplevel #0 [list source $::env(STACK_GRID_TCL)]
  variable strap_pitch $::stack_grid::m8_pitch
  variable strap_offset $::stack_grid::m8_offset
  set mismatch [expr {fmod(2 * $slice_height + $spine_least - 2 * $strap_offset, $strap_pitch)}]
  if {$mismatch < 0} {
    set mismatch [expr {$mismatch + $strap_pitch}]
  }
  variable spine_height [expr {$spine_least + fmod($strap_pitch - $mismatch, $strap_pitch)}]
  variable spine_height [expr {round($spine_height * $micron) / double($micron)}]
  variable north_y [expr {$south_y + $slice_height + $spine_height}]
  variable spine_bottom [expr {$south_y + $slice_height}]
  variable spine_top $north_y

  # The north band is at least as wide as the south band and is rounded up
  # to whole rows, because the spine height set by the straps is in general
  # no whole number of rows, and a partial row at the top would be dropped.
  variable core_height [rows [expr {$north_y + $slice_height + $south_y - 2 * $core_margin}]]
  variable core_height [expr {round($core_height * $micron) / double($micron)}]
  variable die_height [expr {$core_height + 2 * $core_margin}]
  variable north_band [expr {$die_height - $north_y - $slice_height}]

  # SLICE PLACES
  # South row west to east is u_slice_0..3 in R0, north row u_slice_4..7 in MX.
  variable slice_places {}
  for {set column 0} {$column < 4} {incr column} {
    lappend slice_places u_slice_$column [list [lindex $column_x $column] $south_y R0]
  }
  for {set column 0} {$column < 4} {incr column} {
    lappend slice_places u_slice_[expr {$column + 4}] [list [lindex $column_x $column] $north_y MX]
  }

  # PLL AT THE EAST END OF THE SPINE
  variable east_edge [expr {[lindex $column_x 3] + $slice_width}]
  variable pll_x [expr {$core_margin + floor(($east_edge - $pll_halo - $pll_width - $core_margin) / $site_width) * $site_width}]
  # The PLL's M4 pins sit on M4 tracks (0.012 + n * 0.048) only where its
  # origin is a multiple of 2.16 um, which is also on a row. Off the tracks,
  # the router reaches them only by wrong-way M4 or by vias inside the
  # outline.
  variable pll_grid 2.16
  variable pll_y [expr {round(($spine_bottom + ($spine_height - $pll_height) / 2) / $pll_grid) * $pll_grid}]
  variable pll_keepout [list [expr {$pll_x - $pll_halo}] [expr {$pll_y - $pll_halo}] \
    [expr {$pll_x + $pll_width + $pll_halo}] [expr {$pll_y + $pll_height + $pll_halo}]]

  # CHANNELS
  variable channels {}
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {[lindex $column_x $column] + $slice_width}]
    set right [lindex $column_x [expr {$column + 1}]]
    lappend channels [list $left $right]
  }
}

utl::info FLW 900 [format "Top %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, PLL at (%.3f %.3f)." \
  $::plan::die_width $::plan::die_height $::plan::slice_width $::plan::slice_height \
  $::plan::spine_height $::plan::pll_x $::plan::pll_y]
