set mode $::env(COUPLING_MODE)
set corner $::env(COUPLING_CORNER)
set out_dir $::env(COUPLING_OUT)
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set run_name ${mode}_${corner}_$check_name
set session_start [clock milliseconds]
file mkdir $out_dir

proc fail {message} {
  puts "coupling: FAIL $message"
  exit 1
}

# LIBRARIES
# The corner's list holds the views of the level's macros as well as the kit's
# cells.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
foreach macro $::env(COUPLING_MACROS) {
  if {[llength [get_lib_cells -quiet */$macro]] == 0} {
    fail "no $corner view of $macro"
  }
}

# LAYOUT AND PARASITICS
# The extracted file is read without its couplings, as at sign-off, so that
# the plain reading counts them as grounded capacitance.
read_db $::env(COUPLING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(COUPLING_SPEF)

# CONSTRAINTS
# As in the stage reports: the driving cell's library is dropped so that the
# driver comes from the loaded corner, and the port budgets count from the
# routed tree.
set ::clock_tree_built 1
set sdc_file [open $::env(COUPLING_SDC)]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_file] {}]
close $sdc_file
set sdc_name $out_dir/${mode}_$corner.sdc
set sdc_copy [open $sdc_name w]
puts -nonewline $sdc_copy $sdc_text
close $sdc_copy
read_sdc $sdc_name
set_propagated_clock [all_clocks]

# NET GROUPS
# The level's file sets group_patterns. A path goes to the first group that
# its startpoint, endpoint or any pin on it matches, in the file's order.
# Patterns without a slash name ports only.
source $::env(COUPLING_GROUPS)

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

# ENDPOINT SLACK
# The worst path to each endpoint, in the session's time unit (ps). With
# groups, the paths are named and classified too.
proc endpoint_slacks {check {with_groups 1}} {
  set rows [dict create]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $rows $endpoint]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$with_groups} {
      dict set rows $endpoint [list [get_full_name [get_property $path_end startpoint]] [net_group $path_end] $slack]
    } else {
      dict set rows $endpoint [list {} {} $slack]
    }
  }
  return $rows
}

proc write_reading {reading rows} {
  set name $::out_dir/${::run_name}_$reading.tsv
  set channel [open $name w]
  puts $channel "endpoint\tstartpoint\tgroup\tslack_ps"
  set counts [dict create]
  dict for {endpoint row} $rows {
    lassign $row startpoint group slack
    puts $channel [format "%s\t%s\t%s\t%.3f" $endpoint $startpoint $group $slack]
    dict incr counts $group
  }
  close $channel
  puts [format "coupling: %s %s %s, %d endpoints, wns %.1f ps, tns %.1f ps, %d failing, written to %s" \
    $::run_name $reading $::check_name [dict size $rows] [sta::time_sta_ui [sta::worst_slack_cmd $::check]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $::check]] [sta::endpoint_violation_count $::check] $name]
  puts "coupling: groups $counts"
}

# PLAIN
set reading_start [clock milliseconds]
set plain [endpoint_slacks $check]
if {[dict size $plain] == 0} {
  fail "no timed endpoint for $check_name"
}
write_reading plain $plain
puts [format "coupling: plain reading %.1f s" [expr {([clock milliseconds] - $reading_start) / 1000.0}]]

# WITH COUPLING
# The aim's crosstalk terms alone: its fitted terms are off (share, early,
# stacks and the other terms with no basis in wires), and so are the pin
# resistance, the grown port delays and the covered load over blocks. The
# constraints have no virtual clock, and none is let follow the tree.
set reading_start [clock milliseconds]
set_signoff_aim -coupling 2 -pins 0 -ports 0 -cover 1
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1 -follow_tree 0 -port_growth 0
puts "coupling: aim [get_signoff_aim], parts [get_signoff_parts]"
write_reading coupling [endpoint_slacks $check]
puts [format "coupling: reading with coupling %.1f s" [expr {([clock milliseconds] - $reading_start) / 1000.0}]]

# The same aim without its crosstalk terms must give the plain slack at
# every endpoint, or the coupling reading holds more than coupling.
set_signoff_parts -crosstalk_terms 0
set bare [endpoint_slacks $check 0]
set apart 0
dict for {endpoint row} $plain {
  if {![dict exists $bare $endpoint] || abs([lindex [dict get $bare $endpoint] 2] - [lindex $row 2]) > 0.01} {
    incr apart
  }
}
if {$apart > 0 || [dict size $bare] != [dict size $plain]} {
  fail "the aim without crosstalk terms moves $apart of [dict size $plain] endpoints off the plain slack"
}
puts "coupling: the aim without crosstalk terms gives the plain slack at all [dict size $plain] endpoints"

# BOUND FROM THE EXTRACTION
# Without the aim, the extracted couplings are taken to ground twice over for
# setup, as for neighbours that switch against the net, and left out for
# hold, as for neighbours that switch with it.
set_signoff_aim -off
set factor [dict get {slow 2 fast 0} $corner]
read_spef -coupling_reduction_factor $factor $::env(COUPLING_SPEF)
set bound [endpoint_slacks $check]
if {[dict size $bound] != [dict size $plain]} {
  fail "the bound reading times [dict size $bound] endpoints, the plain one [dict size $plain]"
}
write_reading bound $bound
puts [format "coupling: done, %s in %.1f s" $run_name [expr {([clock milliseconds] - $session_start) / 1000.0}]]
