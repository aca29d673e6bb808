# ============================================================================
# top_views.tcl : one corner's timing view of cps_top
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner  $::env(VIEW_CORNER)
set out     $::env(VIEW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded, the fast view takes the slow clock-to-output
# of the tiles and of the top's own registers, which hides hold misses.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(VIEW_TILE_LIB)

read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Tile views of the same corner
# ----------------------------------------------------------------------------
foreach tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
  set library [get_name [get_property [get_property [get_cells $tile] liberty_cell] library]]
  if {$library ne "cps_tile_$corner"} {
    error "$tile is timed from library $library, not cps_tile_$corner"
  }
  puts "$tile timed from $library"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The view SDC has no set_driving_cell, because the model would count the
# driver into every arc from a clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source flow/cps_top/set_rc.tcl
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
write_timing_model -library_name cps_top_$corner -cell_name cps_top $out/cps_top_$corner.lib
