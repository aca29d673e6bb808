# ============================================================================
# global_place.tcl : channel mouth blockages released after placement
# ============================================================================

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
