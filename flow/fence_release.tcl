# Fence release after global placement

# Repair and legalization then move cells freely from their global places
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "Fence [$region getName] released"
  odb::dbRegion_destroy $region
}
