# ============================================================================
# pins.tcl : cps_top port sides from the tile channels
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
set west_low   [expr {$::top_margin + $::tile_h}]
set west_high  [expr {$::top_margin + $::tile_pitch_y}]
set south_low  [expr {$::top_margin + $::tile_w}]
set south_high [expr {$::top_margin + $::tile_pitch_x}]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set west_ports  [get_ports {clk rst_n den_* ring_* scan_*}]
set south_ports [get_ports {ph_*}]

set grouped {}
foreach port [concat $west_ports $south_ports] {
  lappend grouped [get_full_name $port]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no edge group"
  }
}

set_io_pin_constraint -pin_names $west_ports  -region [format "left:%.3f-%.3f" $west_low $west_high]
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $south_low $south_high]
