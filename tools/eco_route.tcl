# ============================================================================
# eco_route.tcl : router's own mending of faults left by detailed routing
# ============================================================================

# laypnr's finish_route mends the markers that detailed_route leaves where
# new cells crowd a full region, and returns the count that remains.
if {[llength [info commands finish_route]]} {
  set ::eco_route_faults [finish_route]
} else {
  set ::eco_route_faults [detailed_route_num_drvs]
}
