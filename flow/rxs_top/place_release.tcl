# ============================================================================
# place_release.tcl : register regions dropped after global placement
# ============================================================================

# The regions steer global placement only. Legalization treats every region
# as a fence that keeps out cells of no group, which pushed the strips' free
# logic, repair buffers and clock buffers up to 160 um out of the strips.
# The sensor's supply region stays, since the power grid is built on it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" || [$region getName] eq "sensor_supply" } {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set name [$region getName]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  utl::info FLW 920 "region $name released"
}
