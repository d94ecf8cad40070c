source [file join [file dirname [info script]] .. common stack_grid.tcl]

set lef [open [lindex $argv 0]]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
close $lef

# IR FEED POINTS
# One a stack, in the form of the sign-off configuration's power sources.
puts "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap point [stack_grid::points $net_name $width $height] {
    format {["M5", %.3f, %.3f]} {*}$point
  }]
  puts "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
