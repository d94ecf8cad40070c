set step $::env(SLICE_COUPLING_STEP)
set corner $::env(SLICE_COUPLING_CORNER)
set out_dir $::env(SLICE_COUPLING_OUT)
set session_start [clock milliseconds]
file mkdir $out_dir

proc fail {message} {
  puts "slice coupling: FAIL $message"
  exit 1
}

# LIBRARIES
if {$step eq "timing"} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}

# LAYOUT
# Timing reads the routed top as the top's coupling sessions do, so that the
# top-only reading here can be checked against theirs.
if {$step eq "timing"} {
  read_db $::env(SLICE_COUPLING_DB)
} else {
  foreach lef $::env(SLICE_COUPLING_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLICE_COUPLING_DEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# As in the stage reports, with two changes. Couplings are listed by pairs
# of nets over all layers and none is grounded for being small: a wire over a
# slice meets hundreds of slice wires, each below the default threshold, and
# without -pairs a coupling across layers goes to ground. Connection faults
# are kept, because the slice's port nets touch the top's pins and their
# ports have no shape.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -pairs -coupling_threshold 0 -allow_connection_faults
  write_spef $::env(SLICE_COUPLING_SPEF)
  puts [format "slice coupling: extracted %s in %.1f s" $::env(SLICE_COUPLING_SPEF) \
    [expr {([clock milliseconds] - $session_start) / 1000.0}]]
  exit 0
}

# CONSTRAINTS
# As in the top's coupling sessions: no driving cell library, and the port
# budgets count from the routed tree. The top alone is read first, as there,
# because the budgets take the mean clock arrival when the file is read and
# must stay the same in every reading.
set mode $::env(SLICE_COUPLING_MODE)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set run_name ${mode}_${corner}_$check_name
read_spef $::env(SLICE_COUPLING_TOP_FLOW_SPEF)
set ::clock_tree_built 1
set sdc_file [open $::env(SLICE_COUPLING_SDC)]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_file] {}]
close $sdc_file
set sdc_name $out_dir/${mode}_$corner.sdc
set sdc_copy [open $sdc_name w]
puts -nonewline $sdc_copy $sdc_text
close $sdc_copy
read_sdc $sdc_name
set_propagated_clock [all_clocks]

# NET GROUPS
# The same groups and order as the top's coupling sessions, so that each
# endpoint falls in the group of its top-only reading.
set group_patterns {
  partial_sum {psum_in* psum_out*}
  scan        {scan_in* scan_out* scan_en u_slice_*/scan_*}
  reset       {rst_n apb_presetn core_rst_n_out u_slice_*/rst_n *reset_sync.*/* *reset_n*/* *.pll_reset$*/* */SETN */RESETN}
  weight_bus  {wt[0-7]_* u_slice_*/wt_*}
  link        {u_slice_*/lnk_*}
  stream      {s_axis_*}
  apb         {apb_*}
}

proc net_group {path_end} {
  set names [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  foreach point [get_property $path_end points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  foreach {group patterns} $::group_patterns {
    foreach name $names {
      set is_port [expr {[string first / $name] < 0}]
      foreach pattern $patterns {
        if {($is_port || [string first / $pattern] >= 0) && [string match $pattern $name]} {
          return $group
        }
      }
    }
  }
  return other
}

# READINGS
# Each file's couplings are doubled to ground for setup, as for neighbours
# that switch against the net, and left out for hold, as for neighbours that
# switch with it. The slice nets have no driver here and take the same worst
# case, so a slice wire counts as an aggressor at every crossing.
set factor [dict get {slow 2 fast 0} $corner]
set endpoint_count 0
foreach {reading spef} [list top_flow $::env(SLICE_COUPLING_TOP_FLOW_SPEF) top $::env(SLICE_COUPLING_TOP_SPEF) \
                          slices $::env(SLICE_COUPLING_SLICES_SPEF)] {
  set reading_start [clock milliseconds]
  read_spef -coupling_reduction_factor $factor $spef
  set name $out_dir/${run_name}_$reading.tsv
  set channel [open $name w]
  puts $channel "endpoint\tstartpoint\tgroup\tslack_ps"
  set rows [dict create]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $rows $endpoint]} {
      continue
    }
    dict set rows $endpoint 1
    puts $channel [format "%s\t%s\t%s\t%.3f" $endpoint [get_full_name [get_property $path_end startpoint]] \
      [net_group $path_end] [get_property $path_end slack]]
  }
  close $channel
  if {[dict size $rows] == 0} {
    fail "no timed endpoint for $check_name with $spef"
  }
  if {$endpoint_count != 0 && [dict size $rows] != $endpoint_count} {
    fail "$reading times [dict size $rows] endpoints, the first reading $endpoint_count"
  }
  set endpoint_count [dict size $rows]
  puts [format "slice coupling: %s %s, %d endpoints, wns %.1f ps, tns %.1f ps, %d failing, %.1f s, written to %s" \
    $run_name $reading $endpoint_count [sta::time_sta_ui [sta::worst_slack_cmd $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] [sta::endpoint_violation_count $check] \
    [expr {([clock milliseconds] - $reading_start) / 1000.0}] $name]
}
puts [format "slice coupling: done, %s in %.1f s" $run_name [expr {([clock milliseconds] - $session_start) / 1000.0}]]
