set stage $::env(SLICE_VIEW_STAGE)
set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEWS)

if {$corner ne "lef"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc rect {box} {
  return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# Rectangles that cover box less the holes, found slab by slab across the
# given axis (x: upright slabs, y: flat slabs). Equal neighbouring slabs merge.
proc subtract {box holes axis} {
  lassign $box x0 y0 x1 y1
  if {$axis eq "y"} {
    set box [list $y0 $x0 $y1 $x1]
    set holes [lmap hole $holes { lassign $hole a b c d; list $b $a $d $c }]
  }
  lassign $box along0 across0 along1 across1
  set cuts [list $along0 $along1]
  foreach hole $holes {
    foreach edge [list [lindex $hole 0] [lindex $hole 2]] {
      if {$edge > $along0 && $edge < $along1} {
        lappend cuts $edge
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set low [lindex $cuts $index]
    set high [lindex $cuts [expr {$index + 1}]]
    set blocked {}
    foreach hole $holes {
      lassign $hole a0 b0 a1 b1
      if {$a0 <= $low && $a1 >= $high} {
        lappend blocked [list [expr {max($b0, $across0)}] [expr {min($b1, $across1)}]]
      }
    }
    set free {}
    set start $across0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span b0 b1
      if {$b0 > $start} {
        lappend free [list $start $b0]
      }
      set start [expr {max($start, $b1)}]
    }
    if {$start < $across1} {
      lappend free [list $start $across1]
    }
    set next {}
    foreach span $free {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $low
      }
    }
    dict for {span begin} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $begin [lindex $span 0] $low [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span begin} $open {
    lappend rects [list $begin [lindex $span 0] $along1 [lindex $span 1]]
  }
  if {$axis eq "y"} {
    set rects [lmap rect $rects { lassign $rect a b c d; list $b $a $d $c }]
  }
  return $rects
}

proc bloat {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

if {$corner eq "lef"} {
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set lef [open $views/wdec_slice.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO wdec_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN wdec_slice 0 0 ;"
  puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

  # SIGNAL PINS
  set pin_shapes [dict create]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pin_shapes $layer $shape
        puts $lef "      LAYER $layer ;\n        [rect $shape]"
      }
    }
    puts $lef "    END\n  END [$bterm getName]"
  }

  # SUPPLY PINS
  # The M5 straps, where the top's via stacks land.
  foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict lappend pin_shapes M5 $shape
          puts $lef "        [rect $shape]"
        }
      }
    }
    puts $lef "    END\n  END $net_name"
  }

  # OBSTRUCTIONS
  # Every layer that the slice routes on is closed but for its pins and its
  # keepouts, each widened by the layer's spacing, so the top may use the free
  # M6 tracks, drop its stacks onto the straps and reach the pins from M6
  # along the north and south edges.
  set keepouts [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepouts [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $lef "  OBS"
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    set holes {}
    set shapes {}
    foreach found [list $pin_shapes $keepouts] {
      if {[dict exists $found $layer_name]} {
        lappend shapes {*}[dict get $found $layer_name]
      }
    }
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      lappend holes [bloat $shape [$layer getSpacing $width $length]]
    }
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    puts $lef "    LAYER $layer_name ;"
    foreach shape [subtract $die_box $holes $axis] {
      puts $lef "      [rect $shape]"
    }
  }
  puts $lef "  END\nEND wdec_slice\n\nEND LIBRARY"
  close $lef
  utl::info FLW 820 "Wrote the abstract of stage $stage to $views/wdec_slice.lef."
} else {
  # TIMING VIEW OF ONE CORNER
  # The SDC is read without set_driving_cell, which would otherwise count the
  # clock port's driver into every arc, and with scan_mode free, so that the
  # view carries the scan outputs' arcs that the top times in shift. With
  # scan_mode held at 0 the chain-end gates hold scan_out at 0, the view had
  # no arc on scan_out, and the top's 32 slice scan outputs were unconstrained
  # endpoints in both modes. The top's functional constraints hold them at 0.
  set stage_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
  set sdc_text [read $stage_sdc]
  close $stage_sdc
  set view_sdc_name $::env(OBJECTS_DIR)/abstract_$corner.sdc
  set view_sdc [open $view_sdc_name w]
  foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" $line] && ![regexp {^set_case_analysis .*scan_mode} $line]} {
      puts $view_sdc $line
    }
  }
  close $view_sdc
  read_sdc $view_sdc_name
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The final layout's view reads OpenROAD's extraction (final.spef, from
  # the final stage), as the sign-off's timing of the slice does.
  if {[info exists ::env(SLICE_VIEW_SPEF)]} {
    read_spef $::env(SLICE_VIEW_SPEF)
  } elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } elseif {[string index $stage 0] >= 3} {
    estimate_parasitics -placement
  }
  if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name wdec_slice_$corner $views/wdec_slice_$corner.lib
  utl::info FLW 821 "Wrote the $corner timing view of stage $stage."
}
