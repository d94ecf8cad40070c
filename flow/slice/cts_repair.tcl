# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of its old clock net's tree whose
# driver stands nearest to the pin.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set buffered 1
      }
    }
    if {$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $pin connect $best
  utl::info FLW 831 [format "Clock of %s on %s, %.1f um from its driver." [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]

  # An SRAM's clock pin is a far larger load than a register's, and the tree
  # sized the leaf's driver for registers alone: a BUFx2 left with one SRAM
  # gave 212 ps of slew and put the registers behind it 100 ps late. The
  # driver is raised to a BUFx12f of its own threshold voltage.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\w+)$} $master_name -> strength vt] && $strength < 12} {
        set stronger [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
        $driver swapMaster $stronger
        utl::info FLW 832 "Leaf driver [$driver getName] of [[$pin getInst] getName] raised from $master_name to [$stronger getName]."
      }
    }
  }
}

# REPAIR BEHIND THE TREE
# The constraints are read again with the tree built, so that the port delays
# count from the clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
