# ============================================================================
# repair_place.tcl : setup repair on the placed top
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing here, on
# placement parasitics, leaves in the placed timing only what the RTL must
# fix. Repair copies no register, so the equivalence check still pairs every
# register by name.
estimate_parasitics -placement
repair_timing -setup
