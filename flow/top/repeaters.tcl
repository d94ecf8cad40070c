source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set micron $::plan::micron
set repeater_cell $::plan::repeater_cell

# ROWS
# Rows are taken from the block by height, with the spans that are left of
# them once they are cut around the slices, the channels and the PLL halo.
set ::plan::row_orient {}
set ::plan::row_spans {}
foreach db_row [$block getRows] {
  set box [$db_row getBBox]
  dict set ::plan::row_orient [$box yMin] [$db_row getOrient]
  dict lappend ::plan::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $::plan::row_orient]]
set south_row [lindex $row_ys 0]
set north_row [lindex $row_ys end]

# The middle repeaters take the two rows about the middle of the spine.
set spine_middle [expr {round(($::plan::spine_bottom + $::plan::spine_top) / 2 * $micron)}]
set spine_index [expr {[llength $row_ys] - 1}]
for {set index 0} {$index < [llength $row_ys]} {incr index} {
  if {[lindex $row_ys $index] > $spine_middle} {
    set spine_index [expr {$index - 1}]
    break
  }
}
set spine_rows [lrange $row_ys [expr {$spine_index - 1}] $spine_index]
if {[llength $spine_rows] != 2 || [lindex $spine_rows 0] < round($::plan::spine_bottom * $micron)} {
  utl::error FLW 921 "No two rows about the middle of the spine at [expr {double($spine_middle) / $micron}] um."
}

# Sites already taken by fixed cells, by row.
set ::plan::taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::plan::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fixes a cell on the free site nearest x in the row at height row_y.
proc ::plan::fix_in_row {inst row_y x} {
  variable taken
  variable row_spans
  variable row_orient
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set site_width [expr {round($::plan::site_width * $micron)}]
  set origin [expr {round($::plan::core_margin * $micron)}]
  set width [[$inst getMaster] getWidth]
  set row_left [tcl::mathfunc::min {*}[lmap span [dict get $row_spans $row_y] {lindex $span 0}]]
  set row_right [tcl::mathfunc::max {*}[lmap span [dict get $row_spans $row_y] {lindex $span 1}]]
  set x [expr {max($row_left + $width, min($x, $row_right - $width))}]
  set start [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
  set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  for {set shift 0} {$shift < 400} {incr shift} {
    set trial [expr {$start + (($shift % 2) ? 1 : -1) * (($shift + 1) / 2) * $site_width}]
    set clear 0
    foreach span [dict get $row_spans $row_y] {
      lassign $span left right
      if {$trial >= $left && $trial + $width <= $right} {
        set clear 1
        break
      }
    }
    foreach span $spans {
      lassign $span left right
      if {$trial < $right && $trial + $width > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend taken $row_y [list $trial [expr {$trial + $width}]]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $trial $row_y
      $inst setPlacementStatus FIRM
      set_dont_touch [$inst getName]
      return
    }
  }
  utl::error FLW 920 "No free site near x [expr {double($x) / $micron}] in the row at y [expr {double($row_y) / $micron}] for [$inst getName]."
}

# PARTIAL-SUM REPEATERS
# Every psum bit runs straight down its own M7 track and is buffered three
# times on the way: at the north pin, in the middle of the spine and at the
# south pin, so that no wire is longer than about 110 um. The buffers are
# fixed under the track, so that placement does not pull them into clusters,
# and kept from buffer removal and repair.
set count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^psum_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set x [lindex [$bterm getFirstPinLocation] 1]
  set middle ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set middle [$iterm getInst]
    }
  }
  ::plan::fix_in_row $middle [lindex $spine_rows [expr {1 - $bit % 2}]] $x

  set north [insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects [get_ports "psum_in\[$bit\]"]] \
    -buffer_name psum_north_$bit -net_name psum_north_$bit]
  ::plan::fix_in_row [$block findInst [get_full_name $north]] $north_row $x

  set south [insert_buffer -buffer_cell $repeater_cell -load_pins [get_ports "psum_out\[$bit\]"] \
    -buffer_name psum_south_$bit -net_name psum_south_$bit]
  ::plan::fix_in_row [$block findInst [get_full_name $south]] $south_row $x

  # The four wires of the bit are kept too, or repair would buffer them
  # again by the mean wire RC of placement.
  foreach port [list "psum_in\[$bit\]" "psum_out\[$bit\]"] {
    set_dont_touch [get_full_name [get_nets -of_objects [get_ports $port]]]
  }
  foreach inst [list $middle [$block findInst [get_full_name $north]]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [[$iterm getNet] getName]
      }
    }
  }
  incr count
}
utl::info FLW 922 [format "Fixed %d partial-sum bits with repeaters in the rows at y %.3f, %.3f and %.3f um." \
  $count [expr {double($south_row) / $micron}] [expr {double([lindex $spine_rows 1]) / $micron}] [expr {double($north_row) / $micron}]]

# SCAN TRUNKS
# scan_en and the slices' scan_in ports sit on the east edge, and their
# bounds leave about 0.5 ps/um for the way across the die to the western
# slices, which repair's chains of small buffers do not reach. Each net gets
# a trunk of repeaters in a row of its own, fixed at most trunk_hop apart and
# at each slice pin it feeds, on wide wires. The south slices take the lowest
# rows of the spine, the north slices the highest.
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_hop 90.0
create_ndr -name scan_trunk -width *3 -spacing *2

# Trunk rows run whole from the west slice column to the east end of the core.
set west_end [expr {round([lindex $::plan::column_x 0] * $micron)}]
set east_end [expr {round(($::plan::die_width - $::plan::core_margin - 2.0) * $micron)}]
set spine_ys {}
foreach row_y $row_ys {
  if {$row_y < round($::plan::spine_bottom * $micron) || $row_y > round($::plan::spine_top * $micron)} {
    continue
  }
  foreach span [dict get $::plan::row_spans $row_y] {
    if {[lindex $span 0] <= $west_end && [lindex $span 1] >= $east_end} {
      lappend spine_ys $row_y
    }
  }
}

# Builds a trunk from the net that holds all the pins, along the row at row_y
# from head_x westwards, and returns its nets.
proc ::plan::trunk {name pins row_y head_x cell hop} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set loads_at {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x
    dict lappend loads_at $x $pin
  }

  # Repeater points from east to west, with one at every load column.
  set points [list $head_x]
  foreach x [lsort -integer -decreasing [dict keys $loads_at]] {
    set last [lindex $points end]
    set hops [expr {max(1, int(ceil(double($last - $x) / ($hop * $micron) - 1e-6)))}]
    for {set step 1} {$step <= $hops} {incr step} {
      lappend points [expr {$last - ($last - $x) * $step / $hops}]
    }
  }

  # Inserted from the west end, each repeater takes the loads of its point
  # and the repeater west of it.
  set loads {}
  set placed {}
  set nets {}
  set index [llength $points]
  foreach x [lreverse $points] {
    incr index -1
    if {[dict exists $loads_at $x]} {
      lappend loads {*}[dict get $loads_at $x]
      dict unset loads_at $x
    }
    set repeater [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [expr {double($x) / $micron}] [expr {double($row_y) / $micron}]] \
      -buffer_name ${name}_${index}_ -net_name ${name}_${index}_]
    lappend placed [$block findInst [get_full_name $repeater]] $x
    set loads [get_pins [get_full_name $repeater]/A]
  }

  # Kept only once all are in, since a kept load takes no buffer before it.
  foreach {inst x} $placed {
    ::plan::fix_in_row $inst $row_y $x
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}

# Every trunk net and the port net are kept from repair and get the wide rule.
proc ::plan::keep_trunk {port nets} {
  lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
  foreach net $nets {
    set_dont_touch [$net getName]
    assign_ndr -ndr scan_trunk -net [$net getName]
  }
}

set south_rows [lrange $spine_ys 0 4]
set north_rows [lreverse [lrange $spine_ys end-4 end]]

# scan_en takes the first row on each side. The top's own scan flops get a
# root buffer at the port, fixed beside the trunk heads.
lassign [[$block findBTerm scan_en] getFirstPinLocation] - head_x
set south_pins [get_pins {u_slice_0/scan_en u_slice_1/scan_en u_slice_2/scan_en u_slice_3/scan_en}]
set north_pins [get_pins {u_slice_4/scan_en u_slice_5/scan_en u_slice_6/scan_en u_slice_7/scan_en}]
set nets [::plan::trunk scan_en_south $south_pins [lindex $south_rows 0] $head_x $trunk_cell $trunk_hop]
lappend nets {*}[::plan::trunk scan_en_north $north_pins [lindex $north_rows 0] $head_x $trunk_cell $trunk_hop]

set flop_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]] {
  if {[string match */SE [get_full_name $pin]]} {
    lappend flop_pins $pin
  }
}
set root [insert_buffer -buffer_cell $trunk_cell -load_pins $flop_pins -buffer_name scan_en_flops -net_name scan_en_flops]
::plan::fix_in_row [$block findInst [get_full_name $root]] [lindex $south_rows 0] $head_x
::plan::keep_trunk scan_en $nets

# Chain 4n+k enters slice n at its scan_in[k], in row k + 1 of its side.
for {set slice 0} {$slice < 8} {incr slice} {
  set rows [expr {$slice < 4 ? $south_rows : $north_rows}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port "scan_in\[[expr {4 * $slice + $chain}]\]"
    lassign [[$block findBTerm $port] getFirstPinLocation] - head_x
    set nets [::plan::trunk scan_in_${slice}_$chain [get_pins u_slice_$slice/scan_in\[$chain\]] \
      [lindex $rows [expr {$chain + 1}]] $head_x $trunk_cell $trunk_hop]
    ::plan::keep_trunk $port $nets
  }
}
utl::info FLW 923 "Built scan trunks for scan_en and 32 slice scan inputs with [llength [get_cells {scan_en_* scan_in_*}]] repeaters."

source $::env(TOP_FLOW_DIR)/stations.tcl
