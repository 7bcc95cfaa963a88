# core planned from the synthesized netlist, for the log: scan, tree and repairs take the cells to 1.3 times
# their area, and the routed partition must stay at 54% with the macros
set placed_growth 1.3
set utilization 0.54
set margin 1.08

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_core_area [expr {($placed_growth * $cell_area + $macro_area) / $utilization}]

# the outline frozen with the RTL: a 102.870 x 123.930 um core, 1.08 um inside a 105.030 x 126.090 um die,
# whole sites across and whole rows up
set width 102.870
set height 123.930
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 planned from them, frozen core %.1f um2,\
 %.3f x %.3f um, die %.3f x %.3f um" $cell_area $macro_area $planned_core_area [expr {$width * $height}] $width $height \
  $die_width $die_height]
