source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. spare_cells.tcl]

# contents of a group, in the design's flavour of scan flop and its RVT gates. Groups in the channel and the
# spine, where no register of the top stands and no leaf of its clock tree runs, get buffers instead of flops.
set kinds {}
dict set kinds logic {
  sdff SDFHx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 1
  buf4 BUFx4f_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
dict set kinds gates {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 2
  buf4 BUFx4f_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
set boxes [outline::regions $plan]

# groups evenly along a box, or on a grid over it
proc spread {name box columns rows kind} {
  lassign $box x1 y1 x2 y2
  set groups {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend groups [format %s%d%d $name $row $column] \
        [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
        [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}] $kind
    }
  }
  return $groups
}

# the strip and the channel in six groups each, the spine in three between them and three above the channel,
# the north region in a 5 x 4 grid
lassign [dict get $boxes spine] spine_x1 spine_y1 spine_x2 spine_y2
lassign [dict get $boxes channel] channel_x1 channel_y1 channel_x2 channel_y2
set groups [concat \
  [spread s [dict get $boxes south] 6 1 logic] \
  [spread c [dict get $boxes channel] 6 1 gates] \
  [spread l [list $spine_x1 $spine_y1 $spine_x2 $channel_y1] 1 3 gates] \
  [spread u [list $spine_x1 $channel_y2 $spine_x2 $spine_y2] 1 3 gates] \
  [spread n [dict get $boxes north] 5 4 logic]]
spare::place_groups rte_top $groups $kinds 2
