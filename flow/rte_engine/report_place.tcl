# cells, flops, threshold mix and utilization of a saved stage; taps and fill do not count
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set flops 0
set area 0.0
set macro_area 0.0
array set vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr vt($flavour)
  }
}
puts [format "cells %d\nflops %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f" \
  $cells $flops $area $macro_area $core_area]
puts [format "utilization_pct %.1f\nslvt_pct %.1f\nlvt_pct %.1f" \
  [expr {100 * ($area + $macro_area) / $core_area}] [expr {100.0 * $vt(SL) / $cells}] [expr {100.0 * $vt(L) / $cells}]]
