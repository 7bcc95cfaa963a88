# the revision cells and their nets are kept from the tie fanout repair and every later repair
set block [ord::get_db_block]
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match u_config.u_revision.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  incr revision_cells
}
if {$revision_cells != 16} {
  error "revision: $revision_cells cells under u_config.u_revision, 16 expected"
}
