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
