# ============================================================================
# netlists.tcl : routed netlist of one level, with and without supplies
# ============================================================================

set design $::env(NETLIST_DESIGN)
set out    $::env(NETLIST_OUT)
file mkdir $out

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "database holds [$block getName], not $design"
}

# ----------------------------------------------------------------------------
# Cells without a logic pin
# ----------------------------------------------------------------------------
# Taps, fill and decaps have supply pins alone. Both netlists leave them out,
# as the flow's final netlist does, so that the two differ only in supplies.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] {
    expr {[$term getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
  }]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}
puts "netlists of $design leave out [llength $physical] masters: [lsort $physical]"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v
