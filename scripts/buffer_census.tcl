# Hold and slew buffers of the routed top, by the interface that each serves
# and the step that put it in. Run once on each of the tree and global-route
# databases with CENSUS_NAMES set, to list their buffers, then on the routed
# database with CENSUS_TREE and CENSUS_GLOBAL naming those lists.
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set buffer_pattern {^(hold|load_slew)\d+$}

# BUFFER LISTS OF THE EARLIER STEPS
if {[info exists ::env(CENSUS_NAMES)]} {
  set channel [open $::env(CENSUS_NAMES) w]
  foreach inst [$block getInsts] {
    if {[regexp $buffer_pattern [$inst getName]]} {
      puts $channel [$inst getName]
    }
  }
  close $channel
  exit
}

proc read_names {path} {
  set names [dict create]
  set channel [open $path]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}
set tree_names [read_names $::env(CENSUS_TREE)]
set global_names [read_names $::env(CENSUS_GLOBAL)]

# WALKS THROUGH REPAIR BUFFERS
proc is_repair {inst} {
  return [regexp {^(hold|load_slew|rebuffer|input|output|wire|max_length|split|clone)\d+$} [$inst getName]]
}

proc loads_of {inst} {
  set found {}
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[is_repair [$load getInst]]} {
          lappend todo [$load getInst]
        } else {
          lappend found "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found "port:[$bterm getName]"
      }
    }
  }
  return $found
}

proc source_of {inst} {
  set current $inst
  for {set step 0} {$step < 200} {incr step} {
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {![is_repair [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set current [$driver getInst]
  }
  error "no source within 200 buffers of [$inst getName]"
}

# GROUPS
# A pin or port name gives the interface. The first rule that matches wins.
set groups {
  psum          {^port:psum|^psum_}
  scan          {^port:scan_|/SI$|/SE$|scan_in|scan_en|scan_out}
  weight_credit {^port:wt\d+_credit|/wt_credit$}
  weight_bus    {^port:wt\d+_(data|valid)|/wt_(data|valid)$}
  reset         {^port:core_rst_n_out|reset_sync|slice_reset_n|link_reset_n|/rst_n$|/RESETN$|/SETN$}
  apb           {^port:apb_|^u_apb_regs}
  stream        {^port:s_axis|^u_stream_input}
  link_ready    {/lnk_ready$}
  links         {^u_link_\d|/lnk_}
  splitter      {^u_splitter}
  status        {/stat_|^u_status}
  clock_reset   {^u_clock_reset|^u_pll}
}
proc group_of {name} {
  upvar #0 groups groups
  set name [string map {\\ ""} $name]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

# COUNT
# A buffer goes to the group of its loads, or of its source where the loads
# are plain logic.
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $buffer_pattern $name -> kind]} {
    continue
  }
  set step [expr {[dict exists $tree_names $name] ? "tree" : ([dict exists $global_names $name] ? "global_route" : "routed")}]
  set group other
  foreach load [loads_of $inst] {
    set group [group_of $load]
    if {$group ne "other"} {
      break
    }
  }
  if {$group eq "other"} {
    set group [group_of [source_of $inst]]
  }
  dict incr counts [list $kind $group $step]
}

set channel [open $::env(CENSUS_OUT) w]
puts $channel [format "%-10s %-14s %8s %13s %8s %8s" kind group tree global_route routed total]
set kinds [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set group_names [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
foreach kind $kinds {
  set kind_total 0
  foreach group $group_names {
    set row {}
    set total 0
    foreach step {tree global_route routed} {
      set count [expr {[dict exists $counts [list $kind $group $step]] ? [dict get $counts [list $kind $group $step]] : 0}]
      lappend row $count
      incr total $count
    }
    if {$total > 0} {
      puts $channel [format "%-10s %-14s %8d %13d %8d %8d" $kind $group {*}$row $total]
      incr kind_total $total
    }
  }
  puts $channel [format "%-10s %-14s %8s %13s %8s %8d" $kind total "" "" "" $kind_total]
}
close $channel
