foreach lef $::env(TOP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# At the die's scale single cells vanish, so the cells are shown by their
# placement density, and the supply grid, which covers the die, is left out.
# A picture of the spine alone takes the rows between the two slice rows.
set area {}
if {[info exists ::env(TOP_PICTURE_SPINE)]} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wdec_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend low [$box yMax]
    } else {
      lappend high [$box yMin]
    }
  }
  set die [$block getDieArea]
  set area [list -area [list [expr {double([$die xMin]) / $micron}] [expr {double([tcl::mathfunc::max {*}$low]) / $micron - 2}] \
    [expr {double([$die xMax]) / $micron}] [expr {double([tcl::mathfunc::min {*}$high]) / $micron + 2}]]]
}
save_image -width 1800 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(TOP_PICTURE)
