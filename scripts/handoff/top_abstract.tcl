# ============================================================================
# top_abstract.tcl : raw abstract and die outline of cps_top
# ============================================================================

set out $::env(ABSTRACT_OUT)
file mkdir $out

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
if {[$block getName] ne "cps_top"} {
  error "database holds [$block getName], not cps_top"
}

# ----------------------------------------------------------------------------
# Notch obstructions
# ----------------------------------------------------------------------------
# The floorplan fills the notch with routing obstructions on every layer,
# which the abstract would mark as used. They are removed in this session
# alone, as the flow removes them before its final DEF.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "removed [llength $obstructions] obstructions"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the bounding box, as in the tile's
# abstract. scripts/handoff/top_lef.py then cuts the notch out of it.
write_abstract_lef -bloat_occupied_layers $out/cps_top_abstract.lef

# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set channel [open $out/cps_top_outline.txt w]
puts $channel "# die outline of cps_top in um, one corner a line"
puts $channel "# written by scripts/handoff/top_abstract.tcl"
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  puts $channel [format "%.4f %.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel
