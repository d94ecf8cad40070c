# SHIFT HOLD ENDPOINTS
# The routed top timed in shift at the fast corner alone, as the sign-off
# reads it, on OpenROAD's extraction of the routed DEF. Every endpoint whose
# hold slack is under the margin is written with its slack to
# TOP_SHIFT_HOLD, for the post-route repair, which works in the functional
# mode and so never sees these checks itself. The list is read again after
# each repair (flow.mk). On the router's own extraction, such a reading put
# u_slice_4/wt_credit at +13.6 ps after its buffer, where the sign-off read
# -2.4 ps (top-16): the slice clock taps' wires had 7% less capacitance, the
# slice's clock pin came 20 ps earlier, and the port budget took another
# reference register. On the sign-off's extraction, a session like this one
# reads -2.2 ps there.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(OBJECTS_DIR)/5_route_fast.spef

# The constraints follow the parasitics, as in eco.tcl, so that each port
# budget's reference register is chosen on the routed clock.
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC_FILE)] shift.sdc]
set_propagated_clock [all_clocks]

# Hold is read plainly and with the couplings left out, as in eco.tcl, and
# each endpoint is written once with the lower of its two slacks. The
# margin is for the sign-off's small differences from this session (0.2 ps
# on the pin above).
set margin 5.0
set found [dict create]
foreach factor {1 0} {
  read_spef -coupling_reduction_factor $factor $::env(OBJECTS_DIR)/5_route_fast.spef
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
}
set channel [open $::env(TOP_SHIFT_HOLD) w]
set count 0
dict for {name slack} $found {
  puts $channel [format "%s %.2f" $name $slack]
  incr count
}
close $channel
set worst [expr {$count > 0 ? [tcl::mathfunc::min {*}[dict values $found]] : $margin}]
utl::info FLW 975 [format "Shift: %d endpoints under %.1f ps of hold slack, worst %.1f ps." $count $margin $worst]
