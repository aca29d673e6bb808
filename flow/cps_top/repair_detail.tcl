# ============================================================================
# repair_detail.tcl : setup repair after legalization of the top
# ============================================================================

# Legalization moves cells off the tiles and out of the macro halos, where
# global placement may leave them, and repair on the earlier places does not
# see that. One more round of repair on legal places wins the loss back, and
# a second legalization settles whatever the round moved or added.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
