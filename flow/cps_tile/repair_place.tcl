# ============================================================================
# repair_place.tcl : setup repair on the placed tile
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing here, on
# placement parasitics, lets the placed timing show what the RTL must fix
# rather than what sizing would. Registers keep their names and count, so the
# equivalence check still pairs them.
estimate_parasitics -placement
repair_timing -setup -copy_registers off
