# Slack, worst paths, clock latency and the port spread of one top stage at
# one corner, in a session of its own: with both corners loaded, a slice's
# fast view would read the slow corner's clock latency.
set stage $::env(TOP_REPORT_STAGE)
set corner $::env(TOP_REPORT_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The project's constraints are read rather than the stage's copy, so that
# the port budgets count from the clock arrivals of this stage. The driving
# cell's library is dropped, so that the driver comes from the corner that is
# loaded.
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
set sdc_file [open $::env(TOP_SDC_FILE)]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_file] {}]
close $sdc_file
set corner_sdc_name $::env(OBJECTS_DIR)/${stage}_$corner.sdc
set corner_sdc [open $corner_sdc_name w]
puts -nonewline $corner_sdc $sdc_text
close $corner_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 4} {
  set_wire_rc -clock -layer M5
}

# PARASITICS
# Placed stages are estimated. A routed stage reads OpenROAD's extraction of
# its DEF (flow/common/extract.tcl), written just before the reports, and
# leaves a copy under the corner's name for the repairs that follow. With
# the tree built, the constraints' port budgets propagate the clocks
# themselves.
if {[string index $stage 0] >= 5} {
  set spef $::env(OBJECTS_DIR)/${stage}.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$stage.odb]} {
    utl::error FLW 996 "No extraction of $stage newer than its database: $spef"
  }
  file copy -force $spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
read_sdc $corner_sdc_name
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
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
foreach check {max min} {
  puts $report "\nworst $check paths: slack_ps startpoint endpoint"
  set path_ends [find_timing_paths -path_delay $check -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 29] {
    puts $report [format "%8.1f %s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# CLOCK LATENCY
# At the top's core registers, and at the slices' clock pins.
if {[string index $stage 0] >= 4} {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend latencies $arrival
      }
    }
  }
  set latencies [lsort -real $latencies]
  puts $report [format "\nclock latency at %d core registers: min %.1f ps, mean %.1f ps, max %.1f ps" \
    [llength $latencies] [lindex $latencies 0] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [lindex $latencies end]]
  foreach pin [get_pins u_slice_*/clk] {
    puts $report [format "clock at %s: %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts $report ""
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
close $report
