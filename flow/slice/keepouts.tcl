source $::env(SLICE_COMMON_DIR)/stack_grid.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

# STRAPS UNDER THE STACKS
# Every stack of the grid must land on an M5 strap of its own net.
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach point [stack_grid::points $net_name $width $height] {
    set x [expr {round([lindex $point 0] * $micron)}]
    set y [expr {round([lindex $point 1] * $micron)}]
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      utl::error FLW 815 "Stack of $net_name at ($point) has no M5 strap under it."
    }
  }
}

# M6 TRACKS FOR THE TOP
# Every third M6 track is blocked over the whole slice, so that the top's wires
# can run on it.
set track_width [$m6 getWidth]
set tracks [[$block findTrackGrid $m6] getGridY]
set blocked 0
for {set index $stack_grid::m6_free_phase} {$index < [llength $tracks]} {incr index $stack_grid::m6_free_every} {
  set y [lindex $tracks $index]
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $track_width / 2}] [$die xMax] [expr {$y + $track_width / 2}]
  incr blocked
}

# M6 ALONG THE PIN EDGES
# M6 stays empty within 0.5 um of the north and south edges, where the top
# reaches the M5 pins from above.
set edge_band [expr {round(0.5 * $micron)}]
odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $edge_band}]
odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMax] - $edge_band}] [$die xMax] [$die yMax]

# M6 UNDER THE STACKS
# The top's via stacks pass M6 where its M8 straps cross the M5 straps.
set pad_width [expr {round($stack_grid::m5_width * $micron)}]
set pad_height [expr {round($stack_grid::stack_pad * $micron)}]
set pads 0
foreach net_name {VDD VSS} {
  foreach point [stack_grid::points $net_name $width $height] {
    set x [expr {round([lindex $point 0] * $micron)}]
    set y [expr {round([lindex $point 1] * $micron)}]
    odb::dbObstruction_create $block $m6 [expr {$x - $pad_width / 2}] [expr {$y - $pad_height / 2}] \
      [expr {$x + $pad_width / 2}] [expr {$y + $pad_height / 2}]
    incr pads
  }
}
utl::info FLW 816 "Blocked $blocked M6 tracks for the top and $pads stack sites."
