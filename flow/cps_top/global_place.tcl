# ============================================================================
# global_place.tcl : release the keep-outs and unit regions
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strip and channel keep-outs
# ----------------------------------------------------------------------------
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# The regions shape global placement only. Repair adds cells that belong to
# no group, and the legalizer keeps every such cell out of all regions and
# pulls every member into its own, so with the regions in place it moved
# cells up to 240 um across region edges. Without them each cell goes to the
# nearest free site.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
