source $::env(SCAN_TCL_DIR)/scan.tcl

set block [ord::get_db_block]

# CLOCK DOMAINS
# Chains 32 and 33 take the core flops, split west and east, chain 34 the
# APB flops and chain 35 the reference-clock flops, so that no chain crosses
# a clock domain.
set domains {}
foreach flop [scan::scan_flops] {
  set clocks [lmap clock [get_property [get_pins [$flop getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 940 "Flop [$flop getName] has clocks {$clocks}, not exactly one."
  }
  dict lappend domains [lindex $clocks 0] $flop
}
foreach clock [dict keys $domains] {
  if {$clock ni {core_clk apb_clk ref_clk}} {
    utl::error FLW 941 "Clock $clock has scan flops but no chain."
  }
}
foreach clock {core_clk apb_clk ref_clk} {
  if {![dict exists $domains $clock]} {
    utl::warn FLW 942 "Clock $clock has no scan flops, so its chain is empty."
    dict set domains $clock {}
  }
}
lassign [scan::split_by_x [dict get $domains core_clk] 2] core_west core_east
set chains [list 32 $core_west 33 $core_east 34 [dict get $domains apb_clk] 35 [dict get $domains ref_clk]]

# CHAINS
# Synthesis may tie the four unused scan outputs to one constant net. Each
# gets a net of its own first, so that each chain end drives only its port.
foreach {chain flops} $chains {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set shared 0
  foreach other [[$bterm getNet] getBTerms] {
    if {$other ne $bterm} {
      set shared 1
    }
  }
  if {$shared} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block "scan_out_${chain}_port"]
  }
}

set gate AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {chain flops} $chains {
  scan::stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]" scan_mode $gate $band
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. Such a flop is moved to the head of its chain.
# Nor does a chain end in T2, the splitter and the link FIFOs: a chain's end
# flops are port registers, which the sign-off holds within 5% of the period
# of their mean arrival, and the tree builder clocks T2 late on purpose for
# its long hops from T1 (the median 35 ps after T1's at SS on top-16, and
# chain 32's head 52 ps after the port registers' mean in its sign-off).
proc ::plan::in_splitter {inst} {
  set name [$inst getName]
  return [expr {[string match u_splitter.* $name] || [string match u_link_*.u_fifo.* $name]}]
}

proc ::plan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach {chain flops} $chains {
  set in_net [scan::port_net $block "scan_in\[$chain\]"]
  set out_net [scan::port_net $block "scan_out\[$chain\]"]
  # The port is driven by a buffer behind the chain's end gate.
  set end_gate [::plan::driver $out_net]
  if {[string match *_port_buffer [$end_gate getName]]} {
    set end_gate [::plan::driver [[$end_gate findITerm A] getNet]]
  }
  set gate_input [$end_gate findITerm B]
  for {set moves 1} {$moves < [llength $flops]} {incr moves} {
    set last [::plan::driver [$gate_input getNet]]
    if {$last eq "" || (![string match *first_stage* [$last getName]] && ![::plan::in_splitter $last])} {
      break
    }
    set head ""
    foreach iterm [$in_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $iterm
      }
    }
    set last_si [$last findITerm SI]
    set before [$last_si getNet]
    set last_net [[$last findITerm QN] getNet]
    $last_si disconnect
    $last_si connect $in_net
    $head disconnect
    $head connect $last_net
    $gate_input disconnect
    $gate_input connect $before
  }
}

# The end gates are new and have no place yet: put each beside its port.
foreach {chain flops} $chains {
  set gate_inst [::plan::driver [scan::port_net $block "scan_out\[$chain\]"]]
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] - x y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  $gate_inst setLocation $x $y
  $gate_inst setPlacementStatus PLACED
}

# CHAIN HEADS
# scan_in is timed against the core clock from the east edge, and the chain
# order above may start far from it. The flop of each chain nearest its port
# is moved to the head, so that the long hop lies between two flops, which
# have a whole cycle for it.
foreach {chain flops} $chains {
  set in_net [scan::port_net $block "scan_in\[$chain\]"]
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] - port_x port_y
  set nearest ""
  set best 0
  foreach flop $flops {
    if {[::plan::in_splitter $flop]} {
      continue
    }
    lassign [scan::centre $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set near_si [$nearest findITerm SI]
  set before [$near_si getNet]
  set after [[$nearest findITerm QN] getNet]
  if {$before eq $in_net} {
    continue
  }
  set next_si ""
  foreach iterm [$after getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set next_si $iterm
    }
  }
  set head_si ""
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head_si $iterm
    }
  }

  # The last flop of a chain stays, since its follower is the end gate.
  if {$next_si eq "" || $head_si eq ""} {
    continue
  }
  $next_si disconnect
  $next_si connect $before
  $near_si disconnect
  $near_si connect $in_net
  $head_si disconnect
  $head_si connect $after
  utl::info FLW 943 "Chain $chain starts at [$nearest getName], [format %.1f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um from its port."
}

# PORT BUFFERS
# The flow's port buffering runs before the chains are stitched, and leaves
# out ports under case analysis and ports whose loads are kept cells. So the
# slices' scan outputs can reach their ports straight from a slice, and
# scan_clk meets the kept clock muxes. Each such port gets a buffer of its
# own, kept from the repairs.
set port_cell BUFx3_ASAP7_75t_SL
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$output && [$iterm isOutputSignal] && ![string match BUF* [[$inst getMaster] getName]]} {
      set bare 1
    }
    if {!$output && [$iterm isInputSignal] && [$inst isDoNotTouch]
        && ![string match BUF* [[$inst getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  if {$output} {
    set buffer [insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
  } else {
    set buffer [insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
  }
  set_dont_touch $buffer
  incr added
}
utl::info FLW 944 "Buffered $added ports that met logic directly."
