# LINK STAGES
# The link path has three register stages in the spine: T1 at the stream
# pins on the west edge, T2 (the splitter with every link's FIFO) and T3
# (each link's edge station). T1 is kept at the west end, T3 at its slice's
# link pins and T2 midway between the west end and the farthest station, so
# that the hops in between share the spine's length. Each stage is a region
# of the placement that holds its flops and the gates that serve them alone.
set block [ord::get_db_block]
set micron $::plan::micron
set stage_fill 0.35
# T1 takes in the whole stream at its west edge and sends it on at its east
# edge, so it is spread thinner to leave tracks there.
set stream_fill 0.25

proc ::plan::area_of {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $::plan::micron / $::plan::micron}]
}

proc ::plan::region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# STAGE FLOPS
set stage_of {}
set patterns {stream_input u_stream_input.* link_splitter {u_splitter.* u_link_*.u_fifo.*}}
foreach slice {0 1 2 3 4 5 6 7} {
  lappend patterns link_station_$slice u_link_$slice.u_station.*
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {stage stage_patterns} $patterns {
    foreach pattern $stage_patterns {
      if {[string match $pattern $name]} {
        dict set stage_of $name $stage
      }
    }
  }
}
foreach {stage stage_patterns} $patterns {
  if {[llength [lsearch -all [dict values $stage_of] $stage]] == 0} {
    utl::error FLW 990 "No flop of stage $stage ($stage_patterns)."
  }
}

# STAGE GATES
# A gate joins a stage when every gate or flop that drives it belongs to that
# stage, such as a FIFO's read multiplexer, or else when every pin that it
# drives does, such as a flop's load multiplexer. The rest, the accept logic
# among them, is placed freely. Clock and supply nets and fixed cells do not
# count.
proc ::plan::stage_of_pins {iterms bterms} {
  if {[llength $bterms] > 0} {
    return ""
  }
  set stages {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {![dict exists $::plan::stage_of $name]} {
      return ""
    }
    dict set stages [dict get $::plan::stage_of $name] 1
  }
  if {[dict size $stages] != 1} {
    return ""
  }
  return [lindex [dict keys $stages] 0]
}

set ::plan::stage_of $stage_of
set gates {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $::plan::stage_of $name] || [$master isBlock] || [$master isSequential]
        || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set drivers {}
    set driver_ports {}
    set loads {}
    set load_ports {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend drivers $other
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          lappend loads $other
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$iterm isInputSignal]} {
          lappend driver_ports $bterm
        } else {
          lappend load_ports $bterm
        }
      }
    }
    set stage [::plan::stage_of_pins $drivers $driver_ports]
    if {$stage eq ""} {
      set stage [::plan::stage_of_pins $loads $load_ports]
    }
    if {$stage ne ""} {
      dict set ::plan::stage_of $name $stage
      dict set gates $name $stage
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}
utl::info FLW 995 "[dict size $gates] gates joined the link stages in [expr {$pass - 1}] passes."

set members {}
dict for {name stage} $::plan::stage_of {
  dict lappend members $stage [$block findInst $name]
}

# LINK PINS
# Each slice's link pins, as placed, in database units.
set spine_low [expr {round($::plan::spine_bottom * $micron)}]
set spine_high [expr {round($::plan::spine_top * $micron)}]
set row_step [expr {round($::plan::row_height * $micron)}]
set pin_span {}
foreach slice {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice_$slice]
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {![string match lnk_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend left [$box xMin]
    lappend right [$box xMax]
  }
  if {[llength $left] == 0} {
    utl::error FLW 991 "u_slice_$slice has no link pins."
  }
  dict set pin_span $slice [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

# EDGE STATIONS
# A station stands under its slice's link pins, as wide as they are and as
# deep as its cells need, on the slice's side of the spine.
set station_right 0
foreach slice {0 1 2 3 4 5 6 7} {
  lassign [dict get $pin_span $slice] left right
  set insts [dict get $members link_station_$slice]
  set width [expr {$right - $left}]
  set depth [expr {[::plan::area_of $insts] / $stage_fill * $micron * $micron / $width}]
  set depth [expr {int(ceil($depth / $row_step)) * $row_step}]
  if {$slice < 4} {
    set box [list $left $spine_low $right [expr {$spine_low + $depth}]]
  } else {
    set box [list $left [expr {$spine_high - $depth}] $right $spine_high]
  }
  ::plan::region link_station_$slice $box $insts
  set station_right [expr {max($station_right, $right)}]
  utl::info FLW 992 [format "Edge station %d in (%.2f %.2f) (%.2f %.2f) um, %d cells." $slice \
    {*}[lmap value $box {expr {double($value) / $micron}}] [llength $insts]]
}

# STREAM INPUT
# T1 spans the spine's height at its west end, beside the stream pins. The
# pins' own buffers and the hold cells on their nets come later and join no
# region, so a strip is left for them between the pins and T1, room for
# three buffers a pin. Without it they stood east of T1, and each stream
# wire ran across T1 and back.
set height [expr {$spine_high - $spine_low}]
set west_end [expr {round($::plan::core_margin * $micron)}]
set pin_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stream_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] s_axis_*]]
set strip [expr {3.0 * $stream_pins * [$pin_buffer getWidth] * [$pin_buffer getHeight] / $stage_fill / $height}]
set insts [dict get $members stream_input]
set width [expr {[::plan::area_of $insts] / $stream_fill * $micron * $micron / $height}]
set box [list [expr {round($west_end + $strip)}] $spine_low [expr {round($west_end + $strip + $width)}] $spine_high]
::plan::region stream_input $box $insts
utl::info FLW 994 [format "Stream input in (%.2f %.2f) (%.2f %.2f) um, %d cells." \
  {*}[lmap value $box {expr {double($value) / $micron}}] [llength $insts]]

# SPLITTER
# T2 spans the spine's height, centred midway between the west end of the
# stream input and the east end of the farthest station.
set insts [dict get $members link_splitter]
set width [expr {[::plan::area_of $insts] / $stage_fill * $micron * $micron / $height}]
set middle [expr {($west_end + $station_right) / 2}]
set box [list [expr {round($middle - $width / 2)}] $spine_low [expr {round($middle + $width / 2)}] $spine_high]
::plan::region link_splitter $box $insts
utl::info FLW 993 [format "Splitter and link FIFOs in (%.2f %.2f) (%.2f %.2f) um, %d cells." \
  {*}[lmap value $box {expr {double($value) / $micron}}] [llength $insts]]
