# ============================================================================
# global_place.tcl : release the strip keep-out after global placement
# ============================================================================

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
