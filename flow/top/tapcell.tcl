source $::env(TOP_FLOW_DIR)/plan.tcl

# KEEP-OUTS
# Rows are cut back from the PLL halo and from the channels between slices
# before taps go in. Left whole, those rows get end caps and taps, and both
# areas must hold no cell. A channel is too narrow for a tapped row anyway.
set keepouts [list $::plan::pll_keepout]
foreach channel $::plan::channels {
  lassign $channel left right
  foreach row_y [list $::plan::south_y $::plan::north_y] {
    lappend keepouts [list $left $row_y $right [expr {$row_y + $::plan::slice_height}]]
  }
}

set block [ord::get_db_block]
set micron $::plan::micron
foreach keepout $keepouts {
  lassign [lmap value $keepout {expr {round($value * $micron)}}] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(double($right - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {($row_end - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
