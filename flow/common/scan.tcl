namespace eval scan {
  # Plain flop to scan flop of the same drive and threshold voltage. ASAP7 has
  # scan flops with QN only, so the plain flops that synthesis may use are the
  # QN ones, and every chain inverts at each stage.
  variable twins {
    {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFHx\1_\2}
    {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFLx\1_\2}
  }

  proc twin {master_name} {
    variable twins
    foreach {pattern replacement} $twins {
      if {[regexp $pattern $master_name]} {
        return [regsub $pattern $master_name $replacement]
      }
    }
    return ""
  }

  proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
  }

  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 801 "Port $name is missing or unconnected."
    }
    return [$bterm getNet]
  }

  # Replace every plain flop by its scan twin under the same name and nets,
  # with its scan enable on enable_port. SI stays open until the stitch.
  proc swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $block $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_flop $master] || [$master findMTerm SI] ne "NULL"} {
        continue
      }
      set twin_name [twin [$master getName]]
      set twin_master [$db findMaster $twin_name]
      if {$twin_name eq "" || $twin_master eq "NULL"} {
        utl::error FLW 802 "Flop [$inst getName] ([$master getName]) has no scan twin."
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block $twin_master $name]
      foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
      }
      [$scan_flop findITerm SE] connect $enable_net
      incr swapped
    }
    utl::info FLW 803 "Swapped $swapped flops to scan flops."
    return $swapped
  }

  # Hold every clock gate open in test mode.
  proc connect_clock_gates {test_port} {
    set block [ord::get_db_block]
    set test_net [port_net $block $test_port]
    set gates 0
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $test_net
        incr gates
      }
    }
    utl::info FLW 804 "Connected the test enable of $gates clock gates to $test_port."
    return $gates
  }

  proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] findMTerm SI] ne "NULL" && [is_flop [$inst getMaster]]} {
        lappend flops $inst
      }
    }
    return $flops
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Split flops into count groups of equal size from west to east.
  proc split_by_x {flops count} {
    set sorted [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [centre $flop] 0] }]]
    set groups {}
    set total [llength $sorted]
    for {set group 0} {$group < $count} {incr group} {
      set first [expr {$group * $total / $count}]
      set last [expr {($group + 1) * $total / $count - 1}]
      lappend groups [lmap item [lrange $sorted $first $last] { lindex $item 0 }]
    }
    return $groups
  }

  # Order flops in horizontal bands, alternating direction from band to band.
  proc snake {flops band downward} {
    set keyed [lmap flop $flops {
      lassign [centre $flop] x y
      list $flop [expr {$y / $band}] $x
    }]
    set bands [lsort -integer -unique [lmap item $keyed { lindex $item 1 }]]
    if {$downward} {
      set bands [lreverse $bands]
    }
    set order {}
    set eastward 1
    foreach band_index $bands {
      set members [lsearch -all -inline -index 1 -integer $keyed $band_index]
      set members [lsort -integer -index 2 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
      lappend order {*}[lmap item $members { lindex $item 0 }]
      set eastward [expr {!$eastward}]
    }
    return $order
  }

  # Chain the flops from in_port to out_port: down the west half of their
  # spread and back up the east half, so both ends lie at the north side.
  # Falling-edge flops go first, because a rising-edge flop ahead of one would
  # pass its bit a half cycle early.
  proc stitch_chain {flops in_port out_port test_port gate_master band} {
    set block [ord::get_db_block]
    set falling {}
    set rising {}
    foreach flop $flops {
      if {[string match SDFL* [[$flop getMaster] getName]]} {
        lappend falling $flop
      } else {
        lappend rising $flop
      }
    }
    set order {}
    foreach edge_group [list $falling $rising] {
      if {[llength $edge_group] == 0} {
        continue
      }
      lassign [split_by_x $edge_group 2] west east
      lappend order {*}[snake $west $band 1] {*}[snake $east $band 0]
    }

    set previous_net [port_net $block $in_port]
    foreach flop $order {
      [$flop findITerm SI] connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous_net
      }
    }

    # The port is forced to 0 outside test mode by a gate at the chain end.
    set out_net [port_net $block $out_port]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach output [$driver getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set loaded 1
          }
        }
        if {!$loaded} {
          odb::dbInst_destroy $driver
        }
      }
    }
    # A buffer of the gate's threshold voltage stands between it and the
    # port, as on every other output. The first layout with it lost it to the
    # repairs, so it is kept from them.
    set gate_name "[string map {[ _ ] {}} $out_port]_gate"
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] $gate_name]
    [$gate findITerm A] connect [port_net $block $test_port]
    [$gate findITerm B] connect $previous_net
    set gated_net [odb::dbNet_create $block "${gate_name}_out"]
    [$gate findITerm Y] connect $gated_net
    regexp {_([A-Z]+)$} $gate_master -> vt
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "${gate_name}_port_buffer"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    # The repairs take out buffers that they did not put in themselves.
    $buffer setDoNotTouch 1
    utl::info FLW 805 "Chain $in_port to $out_port: [llength $order] flops."
    return [llength $order]
  }
}
