source [file join [file dirname [info script]] .. spare_cells.tcl]

# contents of a group, in the design's flavour of scan flop and its RVT gates, sized for 1.2% of the routed
# cell area once the chains follow the tree's leaves
set kinds {}
dict set kinds logic {
  sdff SDFHx1_ASAP7_75t_R 4
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2 NOR2x1_ASAP7_75t_R 4
  inv INVx2_ASAP7_75t_R 5
  buf2 BUFx2_ASAP7_75t_R 2
  buf4 BUFx4f_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 3
  oai21 OAI21x1_ASAP7_75t_R 3
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# a 4 x 4 grid over the core, each group moved to the nearest free window where a macro covers its centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns 4
set rows 4
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $columns) / double($dbu)}]
    set y [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / double($dbu)}]
    lappend groups [format g%d%d $row $column] $x $y logic
  }
}
# each group in one row
spare::place_groups rte_engine $groups $kinds 1
