# POST-ROUTE REPAIR
# One round of setup and hold repair on the routed top, timed on the
# extraction of the route reports at both corners. The project's constraints
# are read, not the stage's copy, so that the port budgets count from the
# routed clock arrivals. Nothing is written when both checks already meet.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Every cell with its master, place and orientation, and every net with its
# pins, to find what the repair changed.
proc places {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}
proc pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set found [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
  }
  return $found
}

# ROUTED PARASITICS
# Read from the route reports' extraction. Extracting here would drop the
# router's patches from the database that is written at the end.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_route_$corner.spef
}

# CONSTRAINTS
# Read once the routed parasitics are in, since each port budget takes as
# its reference the register whose clock arrives nearest the mean when the
# constraints are read. Read before them, the repair took another reference
# register and saw the stream inputs' hold at FF up to 10 ps better than a
# session that reads the constraints last (+6.4 against -3.9 ps at
# s_axis_tdata[234] in a trial layout of release 1.4).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# COUPLING
# The sign-off's timing takes coupling capacitance to ground once. For setup
# it counts twice here, as for neighbours that switch against the net, so
# that setup is repaired with room for crosstalk. Hold is read both plainly
# and with the couplings left out, as for neighbours that switch with the
# net. Neither bounds the other: the clock's own wires speed up too without
# couplings, and the slices' wt_credit pins read 23 ps better so. The clock
# balance below reads the plain extraction, as the flat clock check does:
# with the couplings doubled the top's latest register read 19 ps late.
proc slow_couplings {factor} {
  read_spef -corner slow -coupling_reduction_factor $factor $::env(OBJECTS_DIR)/5_route_slow.spef
}
proc fast_couplings {factor} {
  read_spef -corner fast -coupling_reduction_factor $factor $::env(OBJECTS_DIR)/5_route_fast.spef
}

# PLACES AND PINS BEFORE THE CHANGES
set places_before [places $block]
set pins_before [pins $block]

# CLOCK BALANCE
# The slices' registers see the clock at their clock pin's arrival plus the
# slice's own tree, which the slow timing view gives as a table over the
# pin's slew. The top's register tree routes faster than it was estimated
# when the slice pins were aimed (38 ps in the first routed top), and the
# slice trunk about as estimated, so the routed slices' registers see the
# clock after the top's, and each weight bus's registers spread over more
# than 5% of the period. Whole delay buffers go ahead of the top's register
# tree, as cts_repair.tcl put them, as long as the top's registers stay
# ahead of the slices' at SS. At FF the slices next to the trunk's root,
# whose clock is delayed by pad cells rather than wire, see the clock
# earlier against the top's registers than at SS, and each weight bus's
# valid gate takes a top register (a copy of the core reset): with the top's
# registers 7.4 ps after the slices' at SS, wt3's and wt7's port registers
# spread by 42.5 ps at FF (top-17, OpenROAD's extraction), and with them
# 21.7 ps ahead, wt0's spread by 35.4 ps at SS (top-16).
set view [open $::env(TOP_SLICE_SLOW_LIB)]
set view_text [read $view]
close $view
set pattern {timing_type\s*:\s*"?max_clock_tree_path"?\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"}
if {![regexp $pattern $view_text -> template values]} {
  utl::error FLW 972 "The slice's slow view has no max_clock_tree_path table."
}
regexp [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template] $view_text -> slews
set slews [split [string map {" " ""} $slews] ","]
set values [split [string map {" " ""} $values] ","]
proc slice_tree_latency {slew} {
  upvar #0 slews slews values values
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    if {$slew <= $high || $index == [llength $slews] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$index - 1}]]
      return [expr {$before + $share * ([lindex $values $index] - $before)}]
    }
  }
}
proc register_means {} {
  set top {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend top [get_property $pin arrival_max_rise]
    }
  }
  set slices {}
  foreach pin [get_pins u_slice_*/clk] {
    lappend slices [expr {[get_property $pin arrival_max_rise] + [slice_tree_latency [get_property $pin slew_max]]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}] \
    [tcl::mathfunc::max {*}$top]]
}
lassign [register_means] top_mean slice_mean top_latest
set delays [lsort [lmap inst [get_cells register_clock_delay*] {get_full_name $inst}]]
set first ""
foreach name $delays {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction==output"]
  if {![string match register_clock_delay* [get_full_name [get_cells -of_objects $driver]]]} {
    set first $name
  }
}
set balance [expr {$first ne ""}]

# No buffer goes in that would take the latest top register past the
# insertion limit less 10 ps, which the flat clock check holds, or the top's
# registers past the slices'. Each buffer is taken to add what the first one
# of the chain adds.
set insertion_room [expr {$::env(TOP_INSERTION_LIMIT) - 10.0}]
if {$balance} {
  set buffer_step [expr {[get_property [get_pins $first/Y] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
  if {$slice_mean - $top_mean < $buffer_step} {
    utl::info FLW 979 [format "No delay buffer: the top's registers lead the slices' by %.1f ps, a buffer adds %.1f ps." \
      [expr {$slice_mean - $top_mean}] $buffer_step]
    set balance 0
  } elseif {$top_latest + $buffer_step > $insertion_room} {
    utl::info FLW 978 [format "No delay buffer: the latest top register at %.1f ps would pass %.1f ps." $top_latest $insertion_room]
    set balance 0
  }
}
utl::info FLW 973 [format "Routed clock: top registers at %.1f ps, slice registers at %.1f ps." $top_mean $slice_mean]

slow_couplings 2
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
fast_couplings 0
set hold_bare [sta::time_sta_ui [sta::worst_slack_cmd min]]
fast_couplings 1
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 970 [format "Routed top before the repair: setup %.1f ps, hold %.1f ps, %.1f ps without couplings." \
  $setup $hold $hold_bare]
# SHIFT HOLD
# Endpoints that shift_hold.tcl found under its margin in shift, where the
# functional setup slack leaves room, get a buffer at the endpoint itself,
# so that no other load of the net is slowed: a hold repair run in shift
# buffered s_axis_tvalid and cost functional setup 32.6 ps. An endpoint takes
# its buffer where the functional setup slack, read with the couplings
# doubled, covers the buffer at SS (about 25 ps) and the repair's margin.
set shift_fixes {}
if {[info exists ::env(TOP_SHIFT_HOLD)] && [file exists $::env(TOP_SHIFT_HOLD)]} {
  set channel [open $::env(TOP_SHIFT_HOLD)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name slack
    set pin [get_pins $name]
    set room [get_property $pin slack_max]
    if {$room > 30.0} {
      lappend shift_fixes $name
    } else {
      utl::warn FLW 976 [format "Shift hold at %s (%.1f ps) left: functional setup slack %.1f ps." $name $slack $room]
    }
  }
  close $channel
}

if {$setup >= 0 && $hold >= 0 && $hold_bare >= 0 && !$balance && [llength $shift_fixes] == 0} {
  exit
}

# REPAIR
# Hold is repaired to a small margin, since flat timing reads hold inside a
# slice some picoseconds worse than the slice's view does. Setup is repaired
# to 15 ps: with both corners loaded, each port budget's reference register
# is picked against both, and its arrival at SS lay up to 10 ps off the one
# that a session of one corner picks (s_axis_tuser[25] to beat_broadcast:
# +5.2 ps here, -4.9 ps in the coupling reading, on one trial layout).
remove_fillers
global_route -start_incremental
# One buffer at a time, until the gap is under what the last one closed;
# the new nets are timed without wires until they are routed.
slow_couplings 1
set added 0
while {$balance && $added < 6} {
  set gap [expr {$slice_mean - $top_mean}]
  set first [get_full_name [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $first/A] \
    -buffer_name register_clock_delay_eco -net_name register_clock_delay_eco]]
  incr added
  lassign [register_means] top_mean slice_mean top_latest
  set step [expr {$gap - ($slice_mean - $top_mean)}]
  utl::info FLW 974 [format "Delay buffer %d: top registers at %.1f ps, slice registers at %.1f ps." $added $top_mean $slice_mean]
  if {$slice_mean - $top_mean < $step || $top_latest + $step > $insertion_room} {
    break
  }
}
slow_couplings 2
# A slice's scan input gets its buffer in the spine, just off the pin at the
# slice's edge: the slice's view reads hold there some picoseconds better
# than flat timing does (top-11: +3.5 ps by the view, -1.0 ps flat at SS on
# u_slice_7/scan_in[2]), so the pin is buffered like any endpoint under the
# margin.
set index 0
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $shift_fixes {
  set pin [get_pins $name]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set location {}
  if {[[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm [lindex [split $name /] end]] getAvgXY] - x y
    set box [$inst getBBox]
    set step [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1.5 : -1.5}]
    set location [list -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + $step}]]]
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin {*}$location \
    -buffer_name shift_hold_eco -net_name shift_hold_eco]
  set_dont_touch $buffer
  incr index
}
if {$index > 0} {
  utl::info FLW 977 "Buffered $index shift hold endpoints."
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
set repair_args {}
if {[info exists ::env(TOP_REPAIR_TIMING_ARGS)]} {
  set repair_args $::env(TOP_REPAIR_TIMING_ARGS)
}
repair_timing -setup_margin 15 -hold_margin 5 {*}$repair_args
fast_couplings 0
repair_timing -hold -hold_margin 5 {*}$repair_args
detailed_placement

# The wires of every net whose pins changed or moved are taken out, and the
# router lays them again.
set moved {}
dict for {name place} [places $block] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
set nets [dict create]
dict for {name terms} [pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    dict set nets $name [$block findNet $name]
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 971 "Routing [dict size $nets] nets again after the repair ([llength $moved] cells new or moved)."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
