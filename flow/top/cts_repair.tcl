source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLICE TREE LATENCY
# The slice's timing view carries its own tree as a clock tree path on its
# clock pin, read here at a 20 ps input transition. A view without one puts
# the slice's registers on the clock pin itself.
set slice_latency 0.0
set view [open $::env(TOP_SLICE_SLOW_LIB)]
set text [read $view]
close $view
set pattern {timing_type\s*:\s*"?max_clock_tree_path"?\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}
if {[regexp $pattern $text -> template values]} {
  set index_pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template]
  regexp $index_pattern $text -> slews
  set slews [split [string map {" " ""} $slews] ","]
  set values [split [string map {" " ""} $values] ","]
  set slice_latency [lindex $values end]
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    if {$high >= 20.0} {
      set share [expr {(20.0 - $low) / ($high - $low)}]
      set before [lindex $values [expr {$index - 1}]]
      set slice_latency [expr {$before + $share * ([lindex $values $index] - $before)}]
      break
    }
  }
}

# Mean clock arrival at the top's core registers, those on the slices' clock.
proc ::plan::register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# SLICE CLOCK TRUNK
# The slices take their clock from a trunk of their own, which leaves the
# root beside the PLL and runs west along the middle of the spine with a tap
# at each slice column. Each tap feeds one buffer at the clock pin of the
# south slice and one at the north slice.
set trunk_cell BUFx12f_ASAP7_75t_SL
set root [lindex $::slice_clock_pins 0 1]
set spine_middle [expr {($::plan::spine_bottom + $::plan::spine_top) / 2}]
foreach entry $::slice_clock_pins {
  [lindex $entry 0] connect $root
}
set column_pins {}
for {set column 0} {$column < 4} {incr column} {
  set south [get_pins u_slice_$column/clk]
  set north [get_pins u_slice_[expr {$column + 4}]/clk]
  dict set column_pins $column [list $south $north]
}
lassign [[[$block findInst u_slice_0] findITerm clk] getAvgXY] - pin_x
set pin_offset [expr {double($pin_x) / $micron - [lindex $::plan::column_x 0]}]
for {set column 3} {$column >= 0} {incr column -1} {
  set loads {}
  for {set west 0} {$west <= $column} {incr west} {
    lappend loads {*}[dict get $column_pins $west]
  }
  set x [expr {[lindex $::plan::column_x $column] + $pin_offset}]
  insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $x $spine_middle] \
    -buffer_name slice_clock_tap_$column -net_name slice_clock_tap_$column
}
foreach {column pins} $column_pins {
  set x [expr {[lindex $::plan::column_x $column] + $pin_offset}]
  foreach pin $pins y [list [expr {$::plan::spine_bottom + 1.0}] [expr {$::plan::spine_top - 1.0}]] {
    insert_buffer -buffer_cell $trunk_cell -load_pins $pin -location [list $x $y] \
      -buffer_name slice_clock_pin -net_name slice_clock_pin
  }
}

# The trunk's 170 um hops are wire-bound, so they take double width and
# spacing. That took 45 ps off the far end, where stronger or more buffers
# made it slower.
create_ndr -name slice_clock_trunk -width *2 -spacing *2
assign_ndr -ndr slice_clock_trunk -net [$root getName]
foreach tap [get_cells slice_clock_tap_*] {
  assign_ndr -ndr slice_clock_trunk -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/Y]]]
}
estimate_parasitics -placement

# BALANCE
# The slices' registers must see the clock with the top's registers, so each
# slice clock pin aims at the mean register arrival less the slice's tree.
# Where the far end of the trunk is too late for that, the top's register
# tree is delayed at its root. Each pin is then padded up to the aim.
set pad_cell BUFx2_ASAP7_75t_SL
set delay_cell BUFx12f_ASAP7_75t_R
set slice_pins [lmap entry $::slice_clock_pins {get_pins [[[lindex $entry 0] getInst] getName]/clk}]
set latest 0.0
foreach pin $slice_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set register_arrival [::plan::register_arrival]
set tree_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && ![string match slice_clock_tap_* [[$iterm getInst] getName]]} {
    lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delays 0
while {$register_arrival < $latest + $slice_latency - 5.0 && $delays < 20} {
  set delay [insert_buffer -buffer_cell $delay_cell -load_pins $tree_loads -buffer_name register_clock_delay \
    -net_name register_clock_delay]
  set tree_loads [get_pins [get_full_name $delay]/A]
  estimate_parasitics -placement
  set register_arrival [::plan::register_arrival]
  incr delays
}
set aim [expr {$register_arrival - $slice_latency}]
utl::info FLW 961 [format "Core registers at %.1f ps after %d delay buffers, slice tree %.1f ps, slice clock pins aim at %.1f ps." \
  $register_arrival $delays $slice_latency $aim]

foreach pin $slice_pins {
  set arrival [get_property $pin arrival_max_rise]
  set pads 0
  while {$arrival < $aim - 10.0 && $pads < 20} {
    lassign [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk] getAvgXY] - x y
    insert_buffer -buffer_cell $pad_cell -load_pins $pin \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + ($y < $spine_middle * $micron ? 1.0 : -1.0)}]] \
      -buffer_name slice_clock_pad -net_name slice_clock_pad
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    incr pads
  }
  utl::info FLW 962 [format "Clock of %s at %.1f ps with %d pads, %.1f ps from the aim." \
    [get_full_name $pin] $arrival $pads [expr {$arrival - $aim}]]
}

# FORWARDED CLOCKS
# Each forwarded clock leaves from its buffer placed at its port, and must
# reach the port with the mean clock of the port registers that the logic
# outside samples with it: the stream ports for fabric_clk, the weight buses
# of each slice row for the MAC clocks. The buffer's input moves up the tree
# while the port is late, and pads go in ahead of it while it is early.
proc ::plan::clock_arrival {instances} {
  set total 0.0
  foreach name $instances {
    set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $instances]}]
}
set stream_registers {}
foreach pin [get_fanout -from [get_ports s_axis_*] -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[[$block findInst $name] findITerm CLK] ne "NULL"} {
      dict set stream_registers $name 1
    }
  }
}
set row_aims {}
foreach row {south north} first {0 4} {
  set total 0.0
  for {set column 0} {$column < 4} {incr column} {
    set total [expr {$total + [get_property [get_pins u_slice_[expr {$first + $column}]/clk] arrival_max_rise] + $slice_latency}]
  }
  dict set row_aims $row [expr {$total / 4}]
}
set die [$block getDieArea]
foreach {port buffer} {fabric_clk u_clock_reset.u_fabric_clock_buffer.u_buffer
                       mac_clk_south u_clock_reset.u_mac_south_clock_buffer.u_buffer
                       mac_clk_north u_clock_reset.u_mac_north_clock_buffer.u_buffer} {
  set inst [$block findInst $buffer]
  set pin_box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inward [expr {round(2.0 * $micron)}]
  if {$x - [$die xMin] < $inward} {
    set x [expr {[$die xMin] + $inward}]
  } elseif {[$die yMax] - $y < $inward} {
    set y [expr {[$die yMax] - $inward - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$die yMin] + $inward}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$port eq "fabric_clk"} {
    set aim [::plan::clock_arrival [dict keys $stream_registers]]
  } else {
    set aim [dict get $row_aims [expr {$port eq "mac_clk_south" ? "south" : "north"}]]
  }
  # The buffer is kept from the repairs, and is released only while its
  # input moves.
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set taps 0
  set pads 0
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set offset [expr {[get_property [sta::find_pin $port] arrival_max_rise] - $aim}]
    if {$offset > 10.0} {
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $upper
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr taps
    } elseif {$offset < -10.0} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $buffer/A] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name forwarded_clock_pad -net_name forwarded_clock_pad
      incr pads
    } else {
      break
    }
  }
  $inst setDoNotTouch 1
  estimate_parasitics -placement
  set arrival [get_property [sta::find_pin $port] arrival_max_rise]
  utl::info FLW 964 [format "Forwarded clock %s at %.1f ps, %.1f ps from the mean of its port registers, %d taps up, %d pads." \
    $port $arrival [expr {$arrival - $aim}] $taps $pads]
}

# PLL PINS
# Each PLL pin has one M4 track into the outline, so the clock nets on its
# pins take the default rule: the tree's double spacing asked for three
# tracks there, the global route's last overflow.
foreach iterm [[$block findInst u_pll] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    utl::info FLW 965 "Default rule on [$net getName] at the PLL's pin [[$iterm getMTerm] getName]."
  }
}
detailed_placement

# REPAIR BEHIND THE TREE
# The constraints are read again with the tree built, so that the port delays
# count from the clock arrival at the port registers. Only setup is repaired
# here. The placement estimate puts the top's register tree about 23 ps
# later at FF than it routes, and hold padded against it stayed on every
# weight-bus bit (+41 ps at FF after routing, on a 10 ps margin), so hold
# waits for the global route's parasitics.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SUMMARY
set latencies {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
}
set slice_arrivals [lmap pin $slice_pins {format %.1f [expr {[get_property $pin arrival_max_rise] + $slice_latency}]}]
utl::info FLW 963 [format "Clock tree: core registers at %.1f to %.1f ps, slice registers at about {%s} ps at SS, setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF." \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [join $slice_arrivals] \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
