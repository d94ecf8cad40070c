namespace eval stack_grid {
  # SLICE M5 STRAPS
  variable m5_pitch 2.688       ;# per net, 56 M5 tracks
  variable m5_offset 1.356      ;# x of the first VDD strap centre, on an M5 track
  variable m5_width 0.216

  # TOP M8 STRAPS OVER THE SLICES
  variable m8_pitch 9.6         ;# per net, 120 M8 tracks
  variable m8_offset 2.4        ;# y of the first VDD strap centre
  variable m8_width 1.92        ;# the deck allows 2.0 at most
  variable stack_rows 4         ;# cut rows of each via in a stack
  variable stack_pad 0.48       ;# height of the stacks' M6 and M7 pads, at most

  # M6 TRACKS LEFT TO THE TOP
  variable m6_free_every 3      ;# every third track of the M6 grid
  variable m6_free_phase 0      ;# starting with the first, y = 0.016

  # Stacks stay this far inside the slice outline, clear of the pins.
  variable edge_clearance 1.2

  # Centres of the via stacks of one net, in the slice's own frame (south row).
  # VSS straps and stacks sit half a pitch after those of VDD in both axes.
  proc points {net width height} {
    variable m5_pitch
    variable m5_offset
    variable m8_pitch
    variable m8_offset
    variable edge_clearance
    set shift [expr {$net eq "VSS" ? 0.5 : 0.0}]
    set points {}
    for {set column 0} {1} {incr column} {
      set x [expr {round(1000 * ($m5_offset + ($column + $shift) * $m5_pitch)) / 1000.0}]
      if {$x > $width - $edge_clearance} {
        break
      }
      for {set row 0} {1} {incr row} {
        set y [expr {round(1000 * ($m8_offset + ($row + $shift) * $m8_pitch)) / 1000.0}]
        if {$y > $height - $edge_clearance} {
          break
        }
        lappend points [list $x $y]
      }
    }
    return $points
  }
}
