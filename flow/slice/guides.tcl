set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# The guides are partial blockages that hold global placement to a lower
# density. guides_done.tcl takes them out before legalization.
proc guide {x0 y0 x1 y1 density name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  utl::info FLW 851 [format "%s at %d%%: (%.2f %.2f) to (%.2f %.2f) um." $name $density \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] [expr {double($x1) / $micron}] \
    [expr {double($y1) / $micron}]]
}

# UNDER THE NORTH PINS
# The link input, the code table and the four decoders gather here, and the
# code table's limits and offsets run to every decoder. The area from the
# pages up to the edge, as wide as the north pins, is held to 50%.
set west [$die xMax]
set east [$die xMin]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] eq "SIGNAL" && [$box yMax] == [$die yMax]} {
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
}
set pages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend pages $inst
  }
}
set page_top [tcl::mathfunc::max {*}[lmap page $pages { [$page getBBox] yMax }]]
guide $west $page_top $east [$core yMax] 50 "North pins"

# PAGE PIN EDGES
# A 4 um strip at 50% along the pin edge of each page, which faces the
# middle channel.
set strip [expr {round(4.0 * $micron)}]
foreach page $pages {
  set box [$page getBBox]
  if {[$page getOrient] eq "MY"} {
    guide [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax] 50 "Pins of [$page getName]"
  } else {
    guide [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax] 50 "Pins of [$page getName]"
  }
}

# MIDDLE CHANNEL
# Global placement keeps the channel between the two pin strips free. Cells of
# the west and east halves that it put there reached their halves over the
# pages, where only M6 is free and the top's tracks and stack sites take much
# of it, and they crowded the channel's south end.
set channel_west [expr {[tcl::mathfunc::min {*}[lmap page $pages { [$page getBBox] xMax }]] + $strip}]
set channel_east [expr {[tcl::mathfunc::max {*}[lmap page $pages { [$page getBBox] xMin }]] - $strip}]
set page_bottom [tcl::mathfunc::min {*}[lmap page $pages { [$page getBBox] yMin }]]
set channel [odb::dbBlockage_create $block $channel_west $page_bottom $channel_east $page_top]
$channel setSoft
utl::info FLW 852 [format "Middle channel kept free: (%.2f %.2f) to (%.2f %.2f) um." \
  [expr {double($channel_west) / $micron}] [expr {double($page_bottom) / $micron}] \
  [expr {double($channel_east) / $micron}] [expr {double($page_top) / $micron}]]
