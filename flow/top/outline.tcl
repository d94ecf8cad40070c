source $::env(TOP_FLOW_DIR)/plan.tcl

set margin $::plan::core_margin
set ::env(DIE_AREA) [list 0 0 $::plan::die_width $::plan::die_height]
set ::env(CORE_AREA) [list $margin $margin \
  [expr {$::plan::die_width - $margin}] [expr {$::plan::die_height - $margin}]]

# CLOCK GATE TEST ENABLES
# Every clock gate is held open by scan_mode. This comes before the clock
# cells are kept, since the core clock gate of the RTL is one of them.
source $::env(SCAN_TCL_DIR)/scan.tcl
scan::connect_clock_gates scan_mode

# CELLS KEPT AS WRITTEN
# The buffer after the PLL output and the other clock cells of the RTL are
# kept from the flow's buffer removal. The PLL may drive only its one buffer.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {(clock_buffer|clock_mux|clock_gate)} [$inst getName]]} {
    set_dont_touch [$inst getName]
    incr kept
  }
}
utl::info FLW 902 "Kept $kept clock cells as written."

# PARTIAL-SUM REPEATERS
# Each psum bit gets one repeater for the middle of the spine. Synthesis
# leaves a feedthrough buffer on each bit, which is sized up and kept. A bit
# without one gets a new buffer.
set repeater_cell $::plan::repeater_cell
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![regexp {^psum_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set out_net [$bterm getNet]
  set in_net [[$block findBTerm "psum_in\[$bit\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set fed_from ""
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set fed_from [$iterm getNet]
      }
    }
  }
  if {$driver ne "" && $fed_from eq $in_net} {
    $driver swapMaster $repeater_master
  } elseif {$out_net eq $in_net} {
    set inserted [insert_buffer -buffer_cell $repeater_cell -load_pins [get_ports "psum_out\[$bit\]"] \
      -buffer_name psum_repeater_$bit -net_name psum_middle_$bit]
    set driver [$block findInst [get_full_name $inserted]]
  } else {
    utl::error FLW 903 "psum_out\[$bit\] is not driven from psum_in\[$bit\] through one buffer."
  }
  set_dont_touch [$driver getName]
  incr repeaters
}
utl::info FLW 904 "Kept $repeaters partial-sum repeaters ($repeater_cell)."
