# ============================================================================
# floorplan.tcl : notch keep-out and scan flops of cps_top
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
set notch_box [list [expr {round($::notch_x * $dbu)}] [expr {round($::notch_y * $dbu)}] \
                    [expr {round($::die_w * $dbu)}]   [expr {round($::die_h * $dbu)}]]

# Placement blockage
set blockage [odb::dbBlockage_create $block {*}$notch_box]
$blockage setSoft 0

# Routing obstructions on every layer
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# ----------------------------------------------------------------------------
# Strip under the notch
# ----------------------------------------------------------------------------
# The strip carries the buses to NE and SE. A partial blockage keeps the
# coarse logic out of it during global placement, which otherwise spreads
# that logic along its whole length, and leaves room for the relay registers
# and repeaters. The legalizer rejects taps under a blockage, so it is removed
# again after global placement.
create_blockage -region [list $::notch_x [expr {$::top_margin + $::tile_h}] \
                             [expr {$::die_w - $::top_margin}] $::notch_y] \
  -max_density 15

# ----------------------------------------------------------------------------
# East end of the NW-SW channel
# ----------------------------------------------------------------------------
# Every horizontal wire between the west tiles' pins and the top area leaves
# this channel at its east end and turns in the square where it meets the
# SW-SE channel. A partial blockage from the east end of the hy pins through
# that square keeps logic out of both during global placement, so that their
# tracks stay free for those wires. It goes with the strip's.
set channel_west [lindex [tile_pin_box sw hy_*] 2]
create_blockage -region [list $channel_west [expr {$::top_margin + $::tile_h}] \
                             [expr {$::top_margin + $::tile_pitch_x}] [expr {$::top_margin + $::tile_pitch_y}]] \
  -max_density 10

# Rows that reach into the notch
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > [lindex $notch_box 0] && [$box yMax] > [lindex $notch_box 1]} {
    incr row_count
  }
}
if {$row_count > 0} {
  error "$row_count rows reach into the notch"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The top swaps its flops exactly as the tile does.
source [file join [file dirname [info script]] .. cps_tile scan_swap.tcl]

# ----------------------------------------------------------------------------
# Unit groups
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] groups.tcl]
