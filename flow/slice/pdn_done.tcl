# SRAM SUPPLY VIAS
# The M4 enclosure of a via from an M5 strap onto an SRAM's supply pin is
# 0.216 um long and exactly as tall as the pin, an even multiple of M4's
# minimum width. It is legal only once merged into the pin, and a level that
# takes the SRAMs as empty boxes reads it alone. Each such via therefore gets
# an M4 bar of its own on its net, as tall as the pin and 0.504 um long, over
# the 0.481 um below which that width rule applies. The bar is centred on the
# via and keeps the via's 24 nm phase, and it is moved along the pin where
# the via sits near the pin's end.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set micron [$block getDbUnitsPerMicron]
set bar_length [expr {round(0.504 * $micron)}]
set bar_step [expr {round(0.024 * $micron)}]

# PINS BY NET
set pins [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match fakeram7_* [$master getName]]} {
    continue
  }
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      utl::error FLW 830 "[$master getName] has no pin $net_name."
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m4} {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        dict lappend pins $net_name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
if {[llength [dict get $pins VDD]] == 0 || [llength [dict get $pins VSS]] == 0} {
  utl::error FLW 831 "No SRAM supply pins on M4."
}

# BARS
set bars 0
set moved 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne $m4} {
        continue
      }
      lappend vias [$box getViaXY]
    }
  }
  set bar_wire [odb::dbSWire_create $net ROUTED]
  foreach point $vias {
    lassign $point x y
    set pin {}
    foreach rect [dict get $pins $net_name] {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set pin $rect
        break
      }
    }
    if {$pin eq {}} {
      continue
    }
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    set x0 [expr {$x - $bar_length / 2}]
    if {$x0 < $pin_x0} {
      set x0 [expr {$x0 + $bar_step * (($pin_x0 - $x0 + $bar_step - 1) / $bar_step)}]
      incr moved
    } elseif {$x0 + $bar_length > $pin_x1} {
      set x0 [expr {$x0 - $bar_step * (($x0 + $bar_length - $pin_x1 + $bar_step - 1) / $bar_step)}]
      incr moved
    }
    if {$x0 < $pin_x0 || $x0 + $bar_length > $pin_x1} {
      utl::error FLW 832 "Via of $net_name at ($x $y) sits on an SRAM pin too short for an M4 bar."
    }
    odb::dbSBox_create $bar_wire $m4 $x0 $pin_y0 [expr {$x0 + $bar_length}] $pin_y1 STRIPE
    incr bars
  }
}
if {$bars == 0} {
  utl::error FLW 833 "No via lands on an SRAM supply pin."
}
utl::info FLW 834 "Drew $bars M4 bars at SRAM supply vias, $moved of them moved along the pin."

source $::env(SLICE_FLOW_DIR)/keepouts.tcl
