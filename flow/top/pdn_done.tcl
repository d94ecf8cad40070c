source $::env(TOP_FLOW_DIR)/plan.tcl

# PLL M8 OBSTRUCTION
# Only the grid had to keep clear of it. The power nets of the PLL are
# checked here, since VDD_PLL must reach the PLL from its own straps alone.
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m8} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach net {VDD VSS VDD_PLL} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 971 "Supply net $net is not connected in one piece."
  }
}

# M8 STRAPS AT SLICE EDGES
# A strap that runs within a stack's pad of a slice's north or south edge
# drops its core via stacks into the slice's M6 obstruction. The stack grid
# keeps its rows clear of the edges, and this holds the top to it.
set micron [$block getDbUnitsPerMicron]
set clearance [expr {round(0.3 * $micron)}]
set close 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} {
        continue
      }
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wdec_slice"} {
          continue
        }
        set slice_box [$inst getBBox]
        foreach edge [list [$slice_box yMin] [$slice_box yMax]] {
          if {[$box yMin] - $clearance < $edge && $edge < [$box yMax] + $clearance} {
            incr close
          }
        }
      }
    }
  }
}
if {$close > 0} {
  utl::warn FLW 970 "$close M8 strap crossings lie within 0.3 um of a slice edge."
}
