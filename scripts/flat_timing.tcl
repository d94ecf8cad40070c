# Flat timing of the top with every slice's routed netlist linked in and its
# extracted parasitics read under its instance (read_spef -path), at one
# corner in one mode a session. It reports setup and hold of the paths that
# cross a slice's edge (link, link ready, status, weight buses, credits), the
# partial sums pin to pin against their bound, and the worst paths overall.
# It fails on a missing input, an unannotated loaded net, a partial-sum path
# over its bound or an empty path group; negative slack is reported, and the
# make target lists it in the summary line.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat: $message"
  puts "flat: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_SPEFS FLAT_SDC FLAT_CORNER FLAT_MODE} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set psum_limit [setting FLAT_PSUM_LIMIT 180]

# LIBRARIES, NETLISTS AND PARASITICS
foreach library [setting FLAT_LIBS] {
  need_file $library
  read_liberty $library
}
foreach netlist [setting FLAT_NETLISTS] {
  need_file $netlist
  read_verilog $netlist
}
link_design -hier wdec_top

# A block's parasitics are given as INSTANCE=FILE and read under its instance.
foreach entry [setting FLAT_SPEFS] {
  if {[string first = $entry] >= 0} {
    lassign [split $entry =] instance spef
    need_file $spef
    read_spef -path $instance $spef
  } else {
    need_file $entry
    read_spef $entry
  }
}

# The constraints count port budgets from the mean clock arrival at the
# top's own registers, as the top's sign-off run does, where the slices are
# blocks whose registers do not count. Flat, the slices' registers would
# count too and pull the mean 20 to 300 ps later, so each at_mean_arrival in
# the constraints is read here as the top-level register nearest the mean of
# the top-level registers alone, with the latencies that the sign-off's
# helper gives. The driving cell's library is dropped so
# that the driver comes from the corner that is loaded.
proc ::flat_reference {clock_name} {
  # The register latencies as the sign-off's own helper measures them (the
  # constraints source it before they ask for a reference), taken at the
  # top's registers alone.
  set_propagated_clock [get_clocks $clock_name]
  set arrivals {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    # {corner {pin latency}}, one corner in this session
    foreach {corner pins} [::clock_arrival::sinks $clock_name] {
      dict for {pin time} $pins {
        lappend arrivals [list $time $pin]
      }
    }
  } elseif {[info commands ::clock_arrival::latencies] ne ""} {
    # {clock {pin {corner latency}}}
    set all [::clock_arrival::latencies]
    if {[dict exists $all $clock_name]} {
      dict for {pin corners} [dict get $all $clock_name] {
        lappend arrivals [list [lindex [dict values $corners] 0] $pin]
      }
    }
  } else {
    fail "the constraints did not load the sign-off's clock arrival helper"
  }
  set arrivals [lmap entry $arrivals {
    if {[string first / [get_full_name [get_cells -of_objects [lindex $entry 1]]]] >= 0} continue
    set entry
  }]
  if {[llength $arrivals] == 0} {
    return [list -clock $clock_name]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [get_full_name [lindex $entry 1]] [lindex $entry 1]}]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $clock_name -reference_pin $best]
}
set ::clock_tree_built 1
need_file [setting FLAT_SDC]
set sdc_file [open [setting FLAT_SDC]]
set sdc_text [regsub -all -- {-library \S+ } [read $sdc_file] {}]
close $sdc_file
set references [regexp -all -- {\[at_mean_arrival } $sdc_text]
if {$references == 0} {
  fail "the constraints use no at_mean_arrival: this script reads the port budgets through it"
}
set sdc_text [string map {{[at_mean_arrival } {[::flat_reference }} $sdc_text]
set corner_sdc [file join [setting FLAT_WORK /tmp] flat_${mode}_$corner.sdc]
file mkdir [file dirname $corner_sdc]
set channel [open $corner_sdc w]
puts -nonewline $channel $sdc_text
close $channel
read_sdc $corner_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A driver without parasitics counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated 0
set first_unannotated ""
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    fail "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr unannotated
    if {$first_unannotated eq ""} {
      set first_unannotated $name
    }
  }
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics, the one of $first_unannotated among them"
}

# PATH GROUPS
# Each group is a set of -through pins (hierarchical slice pins) or of
# ports. A group that matches nothing fails.
proc slice_pins {patterns} {
  set pins {}
  foreach slice {0 1 2 3 4 5 6 7} {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet u_slice_$slice/$pattern]
    }
  }
  return $pins
}

set groups [list \
  link          [list -through [slice_pins {lnk_valid lnk_data* lnk_tag*}]] \
  link_ready    [list -through [slice_pins {lnk_ready}]] \
  status        [list -through [slice_pins {stat_*}]] \
  weight_bus    [list -through [slice_pins {wt_data* wt_valid}]] \
  weight_credit [list -through [slice_pins {wt_credit}]] \
  slice_reset   [list -through [slice_pins {rst_n}]] \
  weight_ports  [list -to [get_ports -quiet {wt*_data[*] wt*_valid}]] \
  stream_ports  [list -from [get_ports -quiet {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]] \
]

puts [format "flat: mode %s, corner %s" $mode $corner]
puts [format "  %-14s %10s %10s %8s" group setup_wns hold_wns paths]
set negative {}
foreach {group arguments} $groups {
  if {[llength [lindex $arguments 1]] == 0} {
    fail "group $group matches no pin"
  }
  set found {}
  foreach check {max min} {
    set path_ends [find_timing_paths {*}$arguments -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      dict set found $check ""
      continue
    }
    set slack [get_property [lindex $path_ends 0] slack]
    dict set found $check $slack
    if {$slack < 0} {
      lappend negative [format "%s %s %.1f ps (%s to %s)" $group [expr {$check eq "max" ? "setup" : "hold"}] $slack \
        [get_full_name [get_property [lindex $path_ends 0] startpoint]] \
        [get_full_name [get_property [lindex $path_ends 0] endpoint]]]
    }
  }
  set setup [dict get $found max]
  set hold [dict get $found min]
  if {$setup eq "" && $hold eq ""} {
    # A group with no timed path in this mode, such as the link in shift,
    # is written as such; in the functional mode it fails.
    if {$mode eq "func"} {
      fail "group $group has no timed path in $mode"
    }
    puts [format "  %-14s %10s %10s" $group untimed untimed]
    continue
  }
  puts [format "  %-14s %10s %10s" $group \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}

# PARTIAL SUMS
# The longest pin-to-pin delay from psum_in to psum_out, against its bound.
set psum_ports [get_ports -quiet {psum_in[*]}]
if {[llength $psum_ports] == 0} {
  fail "no psum_in port"
}
set psum_path [lindex [find_timing_paths -from $psum_ports -to [get_ports {psum_out[*]}] -path_delay max \
  -group_path_count 1 -sort_by_slack -unconstrained] 0]
if {$psum_path eq ""} {
  fail "no path from psum_in to psum_out"
}
set psum_delay [expr {[get_property $psum_path arrival] - [get_property [lindex [get_property $psum_path points] 0] arrival]}]
puts [format "  partial sums pin to pin %.1f ps (bound %.1f ps), %s to %s" $psum_delay $psum_limit \
  [get_full_name [get_property $psum_path startpoint]] [get_full_name [get_property $psum_path endpoint]]]

# WHOLE DESIGN
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "  whole design: setup wns %.1f ps, tns %.1f ps, %d ends; hold wns %.1f ps, tns %.1f ps, %d ends" \
  $setup_wns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  $hold_wns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
foreach line $negative {
  puts "  negative: $line"
}
foreach check {max min} {
  puts "  worst $check paths:"
  foreach path_end [lrange [find_timing_paths -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts [format "    %8.1f %s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

if {$psum_delay > $psum_limit} {
  puts [format "flat: FAIL (partial sums %.1f ps over %.1f ps)" $psum_delay $psum_limit]
  exit 1
}
puts [format "flat: done, setup wns %.1f ps, hold wns %.1f ps" $setup_wns $hold_wns]
exit 0
