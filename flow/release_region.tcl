# ENGINE REGION RELEASE
# The region steers global placement only. With it, the legalizer could not place the group's cells
# (DPL-0017), so the group and the region are removed first, and the cells are legalized where global
# placement clustered them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  puts "Region: released [llength $members] cells"
}
