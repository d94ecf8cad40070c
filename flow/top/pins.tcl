source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron $::plan::micron

# EDGES OF THE PORTS
set west_ports {s_axis_* fabric_clk}
set north_ports {wt4_* wt5_* wt6_* wt7_* psum_in* mac_clk_north}
set south_ports {wt0_* wt1_* wt2_* wt3_* psum_out* mac_clk_south}
set east_ports {apb_* pll_ref_clk rst_n core_rst_n_out scan_*}

set edge_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edges {}
  foreach edge {west north south east} {
    foreach pattern [set ${edge}_ports] {
      if {[string match $pattern $name]} {
        lappend edges $edge
        break
      }
    }
  }
  if {[llength $edges] != 1} {
    utl::error FLW 910 "Port $name matches [llength $edges] edges of the pin plan."
  }
  dict lappend edge_of [lindex $edges 0] $name
}

# Bus bits are laid in index order, so that a bus reads across its edge.
proc ::plan::port_order {names} {
  return [lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b index_b
    set order [string compare $base_a $base_b]
    if {$order != 0} { return $order }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    return [expr {$index_a - $index_b}]
  }}} $names]
}

# Track slots of a side edge between two heights, every other track on each
# layer, merged by height.
proc ::plan::side_slots {layers low high} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set index 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y >= $low && $y <= $high} {
        if {$index % 2 == 0} {
          lappend slots [list $y $layer_name]
        }
        incr index
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc ::plan::spread {names slots} {
  set count [llength $names]
  if {[llength $slots] < $count} {
    utl::error FLW 911 "$count pins need more than the [llength $slots] track slots of their edge."
  }
  set step [expr {double([llength $slots] - 1) / max($count - 1, 1)}]
  set placed {}
  for {set index 0} {$index < $count} {incr index} {
    lappend placed [lindex $names $index] [lindex $slots [expr {int(round($index * $step))}]]
  }
  return $placed
}

# WEST AND EAST
# Both groups stay within the spine, where the stream registers and the APB
# register file sit. The PLL sits inside that span at the east end, and its
# halo and the routing path above and below it carry those wires around it.
set low [expr {round(($::plan::spine_bottom + 1.0) * $micron)}]
set high [expr {round(($::plan::spine_top - 1.0) * $micron)}]
set die_right [expr {round($::plan::die_width * $micron)}]
foreach {edge x} [list west 0 east $die_right] {
  set names [::plan::port_order [dict get $edge_of $edge]]
  if {$edge eq "west"} {
    set middle [expr {[llength $names] / 2}]
    set names [linsert [lsearch -all -inline -not -exact $names fabric_clk] $middle fabric_clk]
  }
  foreach {name slot} [::plan::spread $names [::plan::side_slots {M4 M6} $low $high]] {
    lassign $slot y layer_name
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
}

# WEIGHT BUSES
# Each top pin lies straight across the edge band from its slice pin, on the
# slice pin's layer, so that the port buffer in the band sits on a straight
# wire. The north row is mirrored, so its weight pins face the north edge.
set weight_layers {}
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [dict get $::plan::slice_places u_slice_$slice] slice_x slice_y orient
  set edge [expr {$slice < 4 ? "south" : "north"}]
  set y [expr {$edge eq "south" ? 0.0 : $::plan::die_height}]
  foreach name [dict get $edge_of $edge] {
    if {![regexp "^wt${slice}_(.*)\$" $name -> field]} {
      continue
    }
    set slice_pin wt_$field
    set mterm [$::plan::slice_master findMTerm $slice_pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 912 "Slice has no pin $slice_pin for port $name."
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer_name [[$shape getTechLayer] getName]
    set x [expr {$slice_x + double([$shape xMin] + [$shape xMax]) / 2 / $micron}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    dict set weight_layers $layer_name 1
  }
}

# PARTIAL SUMS
# psum_in[i] and psum_out[i] share one M7 track, so each bit runs straight
# from north to south over the slices and through the spine. Tracks over the
# PLL and its halo are left out.
set m7 [$tech findLayer M7]
lassign $::plan::pll_keepout keepout_left - keepout_right -
set slots {}
set first [expr {round(($::plan::side + 1.0) * $micron)}]
set last [expr {round(($::plan::die_width - $::plan::side - 1.0) * $micron)}]
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$x < $first || $x > $last} {
    continue
  }
  if {$x > ($keepout_left - 1.0) * $micron && $x < ($keepout_right + 1.0) * $micron} {
    continue
  }
  lappend slots $x
}
set psum_width [llength [lsearch -all [dict get $edge_of north] psum_in*]]
set step [expr {double([llength $slots] - 1) / max($psum_width - 1, 1)}]
for {set bit 0} {$bit < $psum_width} {incr bit} {
  set x [expr {double([lindex $slots [expr {int(round($bit * $step))}]]) / $micron}]
  place_pin -pin_name "psum_in\[$bit\]" -layer M7 -location [list $x $::plan::die_height] -force_to_die_boundary
  place_pin -pin_name "psum_out\[$bit\]" -layer M7 -location [list $x 0.0] -force_to_die_boundary
}

# FORWARDED CLOCKS
# The MAC clocks leave through the middle channel of each row, on the trunk's
# axis, so that both rows see the same clock wire length.
lassign [lindex $::plan::channels 1] channel_left channel_right
set x [expr {($channel_left + $channel_right) / 2}]
place_pin -pin_name mac_clk_north -layer M5 -location [list $x $::plan::die_height] -force_to_die_boundary
place_pin -pin_name mac_clk_south -layer M5 -location [list $x 0.0] -force_to_die_boundary

utl::info FLW 913 "Placed [llength [$block getBTerms]] pins: weight pins on [dict keys $weight_layers], partial sums on M7."
