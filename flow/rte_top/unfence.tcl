# the fences have done their work once global placement is done: repair buffers and the legalizer may then
# use every row, and no cell moves far in legalization
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "fences removed after global placement"
