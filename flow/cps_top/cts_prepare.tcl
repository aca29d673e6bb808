# ============================================================================
# cts_prepare.tcl : SRAM clock pins held off the tree builder
# ============================================================================

# The tree builder puts SRAMs on one macro tree with the tiles, where they are
# clocked well before the flops around them, and every SRAM input then needs
# hold buffers. Their clock pins leave the clock net for the build and join
# the register tree afterwards (cts_repair.tcl). An SRAM behind its own clock
# gate stays on it, because the gate is a sink of the register tree.
set ::sram_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    incr gated
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins], behind their gates: $gated"
