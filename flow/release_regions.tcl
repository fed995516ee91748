# ==========================================================================
# release_regions.tcl : unit regions released before legalization
# ==========================================================================

# The regions have served once global placement has put each unit in its
# area. They are removed before legalization, because the legalizer keeps
# every cell that is not a member out of a region: it pushed the group port
# cells of the clock-tree stage 600 um from their ports, and it would do
# the same to tree, repair and hold buffers beside the units.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
