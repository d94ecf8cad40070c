set stage $::env(SLICE_REPORT_STAGE)
set corner $::env(SLICE_REPORT_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The stage's constraints name the slow library in set_driving_cell. That
# name is dropped, so that the driver is found in the corner that is loaded.
set stage_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_text [regsub -all -- {-library \S+ } [read $stage_sdc] {}]
close $stage_sdc
set corner_sdc_name $::env(OBJECTS_DIR)/${stage}_$corner.sdc
set corner_sdc [open $corner_sdc_name w]
puts -nonewline $corner_sdc $sdc_text
close $corner_sdc
read_sdc $corner_sdc_name
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Placed stages are estimated, routed ones extracted.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
  read_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
} else {
  if {[string index $stage 0] >= 4} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_$corner.rpt w]

# SLACK
puts $report "$stage at the $corner corner"
foreach check {max min} name {setup hold} {
  puts $report [format "%s wns %.1f ps, tns %.1f ps, failing endpoints %d" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
    [sta::endpoint_violation_count $check]]
}

# WORST PATHS
# Logic depth counts the cells between the launching register or port and the endpoint.
foreach check {max min} {
  puts $report "\nworst $check paths: slack_ps depth startpoint endpoint"
  set path_ends [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 19] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![sta::Pin_is_top_level_port $pin]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set depth [expr {[llength [lsort -unique $cells]] - 1}]
    puts $report [format "%8.1f %5d %s %s" [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# CLOCK TREE
# Latency at the flops, the clock gates and the SRAMs, taken apart because the
# gates sit higher in the tree.
if {[string index $stage 0] >= 4} {
  set latencies [dict create flops {} "clock gates" {} SRAMs {}]
  foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    foreach kind {flops "clock gates" SRAMs} pattern {{^(SDF|DFF)} {^ICG} {^fakeram}} {
      if {[regexp $pattern $master]} {
        dict lappend latencies $kind [get_property $pin arrival_max_rise]
      }
    }
  }
  puts $report ""
  dict for {kind values} $latencies {
    set values [lsort -real $values]
    puts $report [format "clock latency at %d %s: min %.1f ps, mean %.1f ps, max %.1f ps" [llength $values] $kind \
      [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "\ncells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# GLOBAL ROUTE OVERFLOW
if {[string index $stage 0] >= 5} {
  set overflow 0
  set congestion [open $::env(REPORTS_DIR)/congestion.rpt]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> excess]} {
      incr overflow $excess
    }
  }
  close $congestion
  puts $report "global route overflow $overflow tracks"
}
close $report

if {[info exists ::env(SLICE_PLACED_DEF)]} {
  write_def $::env(SLICE_PLACED_DEF)
}
