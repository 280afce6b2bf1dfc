# Release of the polarization halves

set block [ord::get_db_block]
foreach name {halves_x halves_y} {
  set group [$block findGroup $name]
  if { $group ne "NULL" } {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion $name]
  if { $region ne "NULL" } {
    odb::dbRegion_destroy $region
  }
}
puts "halves: fences removed after global placement"
