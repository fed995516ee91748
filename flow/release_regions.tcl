# ==========================================================================
# release_regions.tcl : east strip released before legalization
# ==========================================================================

# The east strip has served once global placement has put the crossbar
# selects in it. It is removed before legalization, because the legalizer
# keeps every cell that is not a member out of a region: it pushed the group
# port cells of the clock-tree stage 600 um from their ports, onto the
# strip's west and north edges, and it would do the same to tree, repair and
# hold buffers beside the crossbar.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
