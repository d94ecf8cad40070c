set net_name $::env(IR_NET)
set out $::env(IR_OUT)

# LOAD CELL
# A small cell with one supply pin on M5, written as a LEF so that the timer
# knows it as it knows every other master.
set side 0.2
set lef_path [file rootname $out]_load.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO ir_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}] ;"
puts $lef "    PORT\n      LAYER M5 ;\n        RECT 0 0 $side $side ;\n    END\n  END $net_name"
puts $lef "END ir_load_$net_name\nEND LIBRARY"
close $lef

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $lef_path
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in the layout"
}

proc toml_points {path name} {
  set text [read [open $path]]
  if {![regexp "sources\\.$name = \\\[(.*?)\n\\\]" $text -> body]} {
    error "no sources.$name in $path"
  }
  set points [regexp -all -inline {\["(M\d)", ([-\d.]+), ([-\d.]+)\]} $body]
  set result {}
  foreach {all layer x y} $points {
    lappend result [list $layer $x $y]
  }
  if {[llength $result] == 0} {
    error "sources.$name in $path holds no point"
  }
  return $result
}

# LAYER RESISTANCE
# The kit's per-micron wire resistance times the layer's minimum width gives
# ohms per square, and its via resistance is per cut. M8 and M9 have no
# figure in the kit's settings, so they take M7's sheet resistance.
set rc [read [open $::env(IR_KIT_RC)]]
foreach {all kind name kilo_ohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms [expr {$kilo_ohms * 1000.0 * [$layer getWidth] / $micron}]
  } else {
    set ohms [expr {$kilo_ohms * 1000.0}]
  }
  $layer setResistance $ohms
  set sheet($name) $ohms
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists sheet($name)]} {
    error "no resistance for $name in $::env(IR_KIT_RC)"
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $sheet(M7)
}
[$tech findLayer V9] setResistance $sheet(V8)

# For diagnosis only: scale some layers' resistance (LAYER=FACTOR ...).
if {[info exists ::env(IR_SCALE)]} {
  foreach item $::env(IR_SCALE) {
    lassign [split $item =] name factor
    set layer [$tech findLayer $name]
    $layer setResistance [expr {[$layer getResistance] * $factor}]
    puts "ir_spread: diagnosis, $name resistance times $factor"
  }
}
puts "ir_spread: sheet M1 $sheet(M1) M5 $sheet(M5) M7 $sheet(M7) ohm, V1 $sheet(V1) V8 $sheet(V8) ohm"

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# TOP CELLS
# Each instance at the sign-off's power; the slices' own rows are zero there.
set scene [sta::cmd_scene]
set power_file [open $::env(IR_POWER)]
gets $power_file header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "unexpected header in $::env(IR_POWER): $header"
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set top_watts 0.0
set powered 0
set skipped 0
while {[gets $power_file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  if {![dict exists $by_name $name]} {
    if {$::env(IR_SKIP_UNPLACED)} {
      incr skipped
      continue
    }
    error "instance $name of the power report is not in the layout"
  }
  set inst [dict get $by_name $name]
  if {[[$inst getMaster] getName] eq "wdec_slice"} {
    continue
  }
  psm::set_inst_power $inst $scene $watts
  set top_watts [expr {$top_watts + $watts}]
  incr powered
}
close $power_file
puts "ir_spread: top cells $powered at [format %.3f [expr {$top_watts * 1e3}]] mW, $skipped left out"

# SLICE LOADS
# One small load a via stack, on a pin that overlaps the top's stack where it
# lands on the slice's M5 strap, each drawing the share of the slice's power
# that its weight gives. The slices themselves draw nothing here.
set stacks [toml_points $::env(IR_SLICE_STACKS) $net_name]
set slice_watts $::env(IR_SLICE_W)
set weights [split [string trim [read [open $::env(IR_SLICE_WEIGHTS)]]] "\n"]
if {[llength $weights] != [llength $stacks]} {
  error "[llength $weights] weights for [llength $stacks] stacks"
}
set load [[ord::get_db] findMaster ir_load_$net_name]
set side [expr {round($side * $micron)}]

set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wdec_slice"} {
    continue
  }
  # For diagnosis only: the slice draws its power at its own pins, as the
  # sign-off's drop run draws it.
  if {[info exists ::env(IR_AT_PINS)] && $::env(IR_AT_PINS)} {
    psm::set_inst_power $inst $scene $slice_watts
    incr slices
    continue
  }
  psm::set_inst_power $inst $scene 0.0
  set bbox [$inst getBBox]
  set origin_x [$bbox xMin]
  set origin_y [$bbox yMin]
  set height [$bbox getDY]
  set orient [$inst getOrient]
  set index 0
  foreach point $stacks {
    lassign $point layer x y
    set local_x [expr {round($x * $micron)}]
    set local_y [expr {round($y * $micron)}]
    switch $orient {
      R0 { set die_y [expr {$origin_y + $local_y}] }
      MX { set die_y [expr {$origin_y + $height - $local_y}] }
      default { error "slice [$inst getName] has orientation $orient" }
    }
    set die_x [expr {$origin_x + $local_x}]
    set name "ir_load_[$inst getName]_$index"
    set load_inst [odb::dbInst_create $block $load $name]
    $load_inst setLocation [expr {$die_x - $side / 2}] [expr {$die_y - $side / 2}]
    $load_inst setPlacementStatus FIRM
    [$load_inst findITerm $net_name] connect $net
    psm::set_inst_power $load_inst $scene [expr {$slice_watts * [lindex $weights $index]}]
    incr index
  }
  incr slices
}
if {$slices != 8} {
  error "found $slices slices, not 8"
}
puts "ir_spread: $slices slices at [format %.3f [expr {$slice_watts * 1e3}]] mW, [llength $stacks] stacks each"

# DAMAGED GRID
# For the check's own test: every other M8 strap of the net over the slices
# is taken out, which must make the check fail.
if {[info exists ::env(IR_DROP_M8)] && $::env(IR_DROP_M8)} {
  set slice_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wdec_slice"} {
      set bbox [$inst getBBox]
      lappend slice_rows [list [$bbox yMin] [$bbox yMax]]
    }
  }
  set straps {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
        continue
      }
      set low [$shape yMin]
      set high [$shape yMax]
      foreach row $slice_rows {
        if {$low >= [lindex $row 0] && $high <= [lindex $row 1]} {
          lappend straps [list $low $shape]
          break
        }
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set removed 0
  set previous ""
  set keep 1
  foreach strap $straps {
    set low [lindex $strap 0]
    if {$low ne $previous} {
      set keep [expr {!$keep}]
      set previous $low
    }
    if {!$keep} {
      odb::dbSBox_destroy [lindex $strap 1]
      incr removed
    }
  }
  puts "ir_spread: removed $removed of [llength $straps] M8 strap pieces over the slices"
}

# FEED POINTS
# The net's pins become plain wires, and each bump point becomes a pin of the
# strap's width on the layer that it names.
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ir_source]
}
set source_pin [odb::dbBPin_create $bterm]
set sources 0
foreach point [toml_points $::env(IR_BUMPS) $net_name] {
  lassign $point layer x y
  set px [expr {round($x * $micron)}]
  set py [expr {round($y * $micron)}]
  set found 0
  foreach other_wire [$net getSWires] {
    foreach shape [$other_wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {$px >= [$shape xMin] && $px <= [$shape xMax] && $py >= [$shape yMin] && $py <= [$shape yMax]} {
        set half [expr {min([$shape getDX], [$shape getDY]) / 2}]
        odb::dbBox_create $source_pin [$tech findLayer $layer] \
          [expr {max([$shape xMin], $px - $half)}] [expr {max([$shape yMin], $py - $half)}] \
          [expr {min([$shape xMax], $px + $half)}] [expr {min([$shape yMax], $py + $half)}]
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "feed point $layer $x $y is on no wire of $net_name"
  }
  incr sources
}
$source_pin setPlacementStatus FIRM
puts "ir_spread: $sources feed points"

analyze_power_grid -net $net_name -voltage_file $out
puts "ir_spread: done"
