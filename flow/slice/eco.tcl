source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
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
# router's patches from the database that is written at the end. The
# sign-off's timing takes coupling capacitance to ground once. Here it counts
# twice at SS, as for neighbours that switch against the net, and not at all
# at FF, as for neighbours that switch with it, so that the repair leaves
# room for crosstalk on both checks.
read_spef -corner slow -coupling_reduction_factor 2 $::env(OBJECTS_DIR)/5_route_slow.spef
read_spef -corner fast -coupling_reduction_factor 0 $::env(OBJECTS_DIR)/5_route_fast.spef
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 860 [format "Routed setup slack %.1f ps before the repair." $slack]

if {$slack >= 0} {
  exit
}

# PLACES AND PINS BEFORE THE REPAIR
set places_before [places $block]
set pins_before [pins $block]

# REPAIR
# The repaired nets lose some picoseconds when they are routed again (2.3 ps
# under the bound with no margin), so the repair aims 10 ps past zero.
remove_fillers
global_route -start_incremental
repair_timing -setup_margin 10 -hold_margin $::env(HOLD_SLACK_MARGIN)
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
utl::info FLW 861 "Routing [dict size $nets] nets again after the repair."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
