# ============================================================================
# check_floorplan_bad_config.mk : tile settings that break the layer limit
# ============================================================================

# The tile may route no higher than M6, so the floorplan check must refuse this.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 5
export MACRO_ROWS_HALO_Y  = 2
