proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "clocks: $message"
  puts "clocks: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

set clock_name [setting CLOCK_NAME core_clk]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 650]
set spread_share [setting CLOCK_SPREAD_SHARE 0.05]
set macro_cells [setting CLOCK_MACRO_CELLS {fakeram*}]
set interfaces [setting CLOCK_INTERFACES]

# LIBRARIES AND LAYOUT
foreach name {CLOCK_LIBS CLOCK_SDC CLOCK_SPEFS} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
foreach library [setting CLOCK_LIBS] {
  need_file $library
  read_liberty $library
}

foreach lef [setting CLOCK_LEFS] {
  need_file $lef
  read_lef $lef
}
if {[setting CLOCK_DEF] ne ""} {
  need_file [setting CLOCK_DEF]
  read_def [setting CLOCK_DEF]
} else {
  foreach netlist [setting CLOCK_NETLISTS] {
    need_file $netlist
    read_verilog $netlist
  }
  link_design -hier [setting CLOCK_TOP]
}

need_file [setting CLOCK_SDC]
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

# A block's parasitics are given as INSTANCE=FILE and read under its instance.
foreach entry [setting CLOCK_SPEFS] {
  if {[string first = $entry] >= 0} {
    lassign [split $entry =] instance spef
    need_file $spef
    read_spef -path $instance $spef
  } else {
    need_file $entry
    read_spef $entry
  }
}

# PARASITICS
# A driver without parasitics counts only where its net has a load, since
# tie cells and unused outputs are left without wires. A layout whose own
# level is not yet extracted fails here instead of reading short wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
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
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics, the one of [lindex $unannotated 0] among them"
}

if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name"
}
set period [get_property [get_clocks $clock_name] period]

# CLOCK PINS OF THE REGISTERS
# The late arrival at each clock pin, from the clock's source, is its
# insertion delay, in the libraries' time unit. Macros are listed apart and
# held to no limit.
set flop_arrivals {}
set macro_arrivals {}
set unclocked {}
set clock_pin_of [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set instance [instance_of $pin]
  set reference [get_property [get_cells $instance] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set clock_pin_of $instance $arrival
  set is_macro 0
  foreach pattern $macro_cells {
    if {[string match $pattern $reference]} {
      set is_macro 1
    }
  }
  if {$is_macro} {
    lappend macro_arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend flop_arrivals [list $arrival [get_full_name $pin]]
  }
}
if {[llength $flop_arrivals] == 0} {
  fail "no flop is clocked by $clock_name"
}

set failed 0
set flop_arrivals [lsort -real -index 0 $flop_arrivals]
lassign [lindex $flop_arrivals 0] earliest earliest_pin
lassign [lindex $flop_arrivals end] latest latest_pin
puts [format "clocks: %s, period %.1f, %d flops and %d macros" $clock_name $period \
  [llength $flop_arrivals] [llength $macro_arrivals]]
puts [format "  insertion to flops   %7.1f to %7.1f (latest at %s)" $earliest $latest $latest_pin]
if {[llength $macro_arrivals] > 0} {
  set macro_arrivals [lsort -real -index 0 $macro_arrivals]
  puts [format "  insertion to macros  %7.1f to %7.1f" [lindex $macro_arrivals 0 0] [lindex $macro_arrivals end 0]]
}
if {$latest > $insertion_limit} {
  puts [format "  insertion %.1f is over the limit of %.1f" $latest $insertion_limit]
  set failed 1
}
if {[llength $unclocked] > 0} {
  puts "  [llength $unclocked] register clock pins have no arrival, [lindex $unclocked 0] among them"
  set failed 1
}

# PORT REGISTERS OF EACH INTERFACE
# The registers that an interface's inputs reach and those that drive its
# outputs, with the spread of their arrivals about their own mean.
set spread_limit [expr {$spread_share * $period}]
set spread_gate [setting CLOCK_SPREAD_GATE 1]
set interface_members [dict create]
puts [format "  %-10s %9s %9s %9s %9s %9s" interface registers mean earliest latest spread]
foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "interface $interface has no port matching $patterns"
  }
  set members [dict create]
  foreach port $ports {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
          set instance [instance_of $pin]
          if {[dict exists $clock_pin_of $instance]} {
            dict set members $instance [dict get $clock_pin_of $instance]
          }
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
          set instance [instance_of $pin]
          if {[dict exists $clock_pin_of $instance]} {
            dict set members $instance [dict get $clock_pin_of $instance]
          }
        }
      }
    }
  }
  if {[dict size $members] == 0} {
    fail "interface $interface reaches no register of $clock_name"
  }
  dict set interface_members $interface $members
  set arrivals [dict values $members]
  set centre [mean $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {max($high - $centre, $centre - $low)}]
  set mark [expr {$spread > $spread_limit ? "  over" : ""}]
  puts [format "  %-10s %9d %9.1f %9.1f %9.1f %9.1f%s" $interface [dict size $members] $centre $low $high $spread $mark]
  if {$spread > $spread_limit && $spread_gate} {
    set failed 1
  }
}

# FORWARDED CLOCKS
# Each forwarded clock leaves at its port, and the logic outside samples the
# interfaces that it names with it, so its arrival at the port is held to
# the mean arrival of those interfaces' port registers.
set forward_limit [expr {$spread_share * $period}]
if {[setting CLOCK_FORWARDED] ne ""} {
  puts [format "  %-14s %9s %9s %9s  %s" "forwarded" arrival aim offset interfaces]
}
foreach {port names} [setting CLOCK_FORWARDED] {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no port $port"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    fail "$clock_name does not reach the port $port"
  }
  set arrivals {}
  foreach name $names {
    if {![dict exists $interface_members $name]} {
      fail "forwarded clock $port names the interface $name, which is not measured"
    }
    lappend arrivals {*}[dict values [dict get $interface_members $name]]
  }
  set aim [mean $arrivals]
  set offset [expr {$arrival - $aim}]
  set mark [expr {abs($offset) > $forward_limit ? "  over" : ""}]
  puts [format "  %-14s %9.1f %9.1f %9.1f  %s%s" $port $arrival $aim $offset [join $names] $mark]
  if {abs($offset) > $forward_limit} {
    set failed 1
  }
}

if {[setting CLOCK_REPORT_ONLY 0]} {
  puts [format "clocks: reported only (insertion limit %.1f, spread limit %.1f)" $insertion_limit $spread_limit]
  exit 0
}
if {$failed} {
  puts [format "clocks: FAIL (insertion limit %.1f, spread limit %.1f)" $insertion_limit $spread_limit]
  exit 1
}
puts [format "clocks: pass (insertion limit %.1f, spread limit %.1f)" $insertion_limit $spread_limit]
exit 0
