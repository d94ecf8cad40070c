source $::env(SLICE_COMMON_DIR)/scan.tcl

# CELL AND MACRO AREA
# Flops count at the size of the scan flops that replace them after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan::twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A die of width w and height w/2 whose core, inset by the margin m, holds the
# area at the target utilization u: (w - 2m)(w/2 - 2m) = area/u.
# Cells are counted at their routed size. Repair, the clock tree, hold buffers
# and taps grew the scan netlist's cell area by 13% up to the routed slice
# (5,090 to 5,749 um2), and the macros do not grow.
set growth 1.13
set utilization 0.60
set margin 0.54
set grid 0.54
set area [expr {$growth * $cell_area + $macro_area}]
set width [expr {3 * $margin + sqrt($margin * $margin + 2 * $area / $utilization)}]
set width [expr {round($width / $grid) * $grid}]
set height [expr {$width / 2}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
utl::info FLW 810 [format "Cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.3f now and %.3f once routed." \
  $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / $core_area}] [expr {$area / $core_area}]]
