# ============================================================================
# top_cell_power.tcl : power of each top cell and SRAM
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out     $::env(IR_OUT)
file mkdir $out

foreach vt {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(IR_TILE_LIB)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_TOP_DEF)

set ::clock_tree_built 1
read_sdc constraints/cps_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IR_TOP_SPEF)

# ----------------------------------------------------------------------------
# Switching activity for the top's own power
# ----------------------------------------------------------------------------
# The top's own cells and SRAMs draw what the top's sign-off run drew less
# its tiles, at one activity for all of them. Each SRAM adds the power that
# the sign-off configuration adds to its macro. The tiles draw nothing here.
set macro_mw $::env(IR_MACRO_MW)
set tiles {}
set own {}
foreach inst [get_cells *] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] getName] eq "cps_tile"} {
    lappend tiles $inst
  } else {
    lappend own $inst
  }
}
if {[llength $tiles] == 0} {
  error "no cps_tile instance in $::env(IR_TOP_DEF)"
}

proc added_w {inst} {
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {[dict exists $::macro_mw $master]} {
    return [expr {1e-3 * [dict get $::macro_mw $master]}]
  }
  return 0.0
}

proc own_mw {activity} {
  set_power_activity -global -activity $activity
  set total 0.0
  foreach inst $::own {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3] + [added_w $inst]}]
  }
  return [expr {1e3 * $total}]
}

set target [expr {$::env(IR_TOP_MW) - [llength $tiles] * $::env(IR_TILE_MW)}]
# As for the tile, the timer clocks every register and SRAM in every cycle,
# so a gated top may lie below its power with no data switching, and is then
# drawn at that floor.
set low  [own_mw 0.0]
set high [own_mw 0.2]
set activity [expr {max(0.0, 0.2 * ($target - $low) / ($high - $low))}]
set drawn [own_mw $activity]

set channel [open $out/top_power.txt w]
foreach inst $own {
  puts $channel "[[sta::sta_to_db_inst $inst] getName] [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] + [added_w $inst]}]"
}
close $channel

set channel [open $out/top.txt w]
puts $channel [format "top's own power %.2f mW at activity %.3f (target %.2f mW), %d tiles idle" \
  $drawn $activity $target [llength $tiles]]
close $channel
