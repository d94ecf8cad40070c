set corner $::env(TOP_VIEW_CORNER)
set views $::env(TOP_VIEWS)

if {$corner ne "lef"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Rectangles that cover area less the holes. The area is cut into slabs at
# every hole edge along the given axis (y: flat slabs, x: upright ones), and
# runs of slabs with the same free spans become one rectangle each.
proc free_area {area holes axis} {
  set swap [expr {$axis eq "y"}]
  if {$swap} {
    lassign $area x0 y0 x1 y1
    set area [list $y0 $x0 $y1 $x1]
    set holes [lmap hole $holes { lassign $hole x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
  }
  lassign $area along0 across0 along1 across1
  set holes [lsort -integer -index 0 [lmap hole $holes {
    lassign $hole a0 b0 a1 b1
    list [expr {max($a0, $along0)}] [expr {max($b0, $across0)}] [expr {min($a1, $along1)}] [expr {min($b1, $across1)}]
  }]]
  set cuts [list $along0 $along1]
  foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 2]
  }
  set cuts [lsort -integer -unique $cuts]

  set rects {}
  set open {}
  set active {}
  set next_hole 0
  for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set low [lindex $cuts $index]
    set high [lindex $cuts [expr {$index + 1}]]
    while {$next_hole < [llength $holes] && [lindex $holes $next_hole 0] <= $low} {
      lappend active [lindex $holes $next_hole]
      incr next_hole
    }
    set active [lmap hole $active { if {[lindex $hole 2] <= $low} continue; set hole }]

    set free {}
    set start $across0
    foreach hole [lsort -integer -index 1 $active] {
      lassign $hole a0 b0 a1 b1
      if {$b0 > $start} {
        lappend free [list $start $b0]
      }
      set start [expr {max($start, $b1)}]
    }
    if {$start < $across1} {
      lappend free [list $start $across1]
    }

    set still_open {}
    foreach span $free {
      dict set still_open $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span begin} $open {
      if {![dict exists $still_open $span]} {
        lappend rects [list $begin [lindex $span 0] $low [lindex $span 1]]
      }
    }
    set open $still_open
  }
  dict for {span begin} $open {
    lappend rects [list $begin [lindex $span 0] $along1 [lindex $span 1]]
  }

  if {$swap} {
    set rects [lmap rect $rects { lassign $rect a0 b0 a1 b1; list $b0 $a0 $b1 $a1 }]
  }
  return $rects
}

if {$corner eq "lef"} {
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set lef [open $views/wdec_top.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO wdec_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN wdec_top 0 0 ;"
  puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

  # PINS
  # Signal pins keep the shapes that the top placed on its edges. The supply
  # pins are the M9 straps that carry the bumps.
  set pin_shapes [dict create]
  set supplies {}
  set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
  foreach bterm $bterms {
    set name [$bterm getName]
    set use [$bterm getSigType]
    if {$use in {POWER GROUND}} {
      lappend supplies $name
    }
    puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n    PORT"
    set last_layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pin_shapes $layer $shape
        if {$layer ne $last_layer} {
          puts $lef "      LAYER $layer ;"
          set last_layer $layer
        }
        puts $lef "        [rect $shape]"
      }
    }
    if {$last_layer eq ""} {
      utl::error FLW 980 "Pin $name of the top has no shape."
    }
    puts $lef "    END\n  END $name"
  }
  foreach supply {VDD VSS VDD_PLL} {
    if {$supply ni $supplies} {
      utl::error FLW 981 "Supply $supply has no pin on the top's straps."
    }
  }

  # OBSTRUCTIONS
  # Every metal up to M9 is closed but for the pins, so the chip reaches the
  # edge pins along their tracks and lands on the straps. The kit spaces an
  # obstruction by its own width (USEMINSPACING OBS OFF), so each pin is
  # cleared by a wide shape's spacing at the pin's run length: 72 nm on M4 to
  # M7, where the pin's own 24 to 32 nm left 84 of the 3863 pins an access
  # point.
  set wide [expr {min([$die dx], [$die dy])}]
  puts $lef "  OBS"
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $layer_name]
    set holes {}
    if {[dict exists $pin_shapes $layer_name]} {
      foreach shape [dict get $pin_shapes $layer_name] {
        lassign $shape x0 y0 x1 y1
        set spacing [$layer getSpacing $wide [expr {max($x1 - $x0, $y1 - $y0)}]]
        lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
    }
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    puts $lef "    LAYER $layer_name ;"
    foreach shape [free_area $die_box $holes $axis] {
      puts $lef "      [rect $shape]"
    }
  }
  puts $lef "  END\nEND wdec_top\n\nEND LIBRARY"
  close $lef
  utl::info FLW 982 "Wrote the abstract of the top, [llength $bterms] pins, to $views/wdec_top.lef."
} else {
  # TIMING VIEW OF ONE CORNER
  read_spef $views/wdec_top_$corner.spef

  # The constraints are read without set_driving_cell, which would count the
  # driver of the clock ports into every arc. The core clock starts at the
  # PLL's output, and a clock that starts inside the block gives its ports no
  # arcs in the model. Here it is declared as generated from the reference
  # clock instead, at the dividers that PLL_CFG holds after reset (4 and 127),
  # so the core ports are timed from pll_ref_clk. The PLL has no arc, so its
  # output edge is taken to fall on the edge of pll_ref_clk at the port.
  set ref_div 4
  set fb_div 127
  set sdc_file [open $::env(TOP_SDC_FILE)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  set view_sdc_name $::env(OBJECTS_DIR)/abstract_$corner.sdc
  set view_sdc [open $view_sdc_name w]
  set core_clocks 0
  foreach line [split $sdc_text "\n"] {
    if {[string match "set_driving_cell*" $line]} {
      continue
    }
    if {[regexp {^create_clock -name core_clk .*\[get_pins u_pll/clk_out\]} $line]} {
      puts $view_sdc "create_generated_clock -name pll_ref_div -source \[get_pins u_pll/ref_clk\] -divide_by $ref_div \[get_pins u_pll/ref_clk\]"
      puts $view_sdc "create_generated_clock -name core_clk -master_clock pll_ref_div -source \[get_pins u_pll/ref_clk\] -multiply_by $fb_div \[get_pins u_pll/clk_out\]"
      incr core_clocks
      continue
    }
    puts $view_sdc $line
  }
  close $view_sdc
  if {$core_clocks != 1} {
    utl::error FLW 983 "Found $core_clocks core clocks at u_pll/clk_out in $::env(TOP_SDC_FILE), where one was expected."
  }

  set ::clock_tree_built 1
  read_sdc $view_sdc_name
  set_propagated_clock [all_clocks]
  set lib_name $views/wdec_top_$corner.lib
  write_timing_model -library_name wdec_top_$corner $lib_name

  # The model gives every supply the corner's voltage. VDD_PLL is set back to
  # its own, as the PLL's views and the flow's supply settings give it.
  set pll_voltage [dict get $::env(PWR_NETS_VOLTAGES) VDD_PLL]
  set lib_file [open $lib_name]
  set lib_text [read $lib_file]
  close $lib_file
  if {[regsub {voltage_map\("VDD_PLL", [0-9.]+\);} $lib_text "voltage_map(\"VDD_PLL\", $pll_voltage);" lib_text] != 1} {
    utl::error FLW 985 "No voltage of VDD_PLL in $lib_name."
  }
  set lib_file [open $lib_name w]
  puts -nonewline $lib_file $lib_text
  close $lib_file
  utl::info FLW 984 "Wrote the $corner timing view of the top."
}
