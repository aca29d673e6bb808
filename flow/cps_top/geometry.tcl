# ============================================================================
# geometry.tcl : cps_top outline and macro sites from LEF sizes
# ============================================================================

# Every size below follows from the masters' LEF outlines, so the floorplan
# moves with the tile abstract. Lengths are in microns.

# ----------------------------------------------------------------------------
# Fixed margins
# ----------------------------------------------------------------------------
# The channels take the full 12 um that the specification allows, because at
# 10 um the junction of the NW-SW and SW-SE channels overflowed in global
# routing.
set ::top_margin      1.08
set ::top_channel     12.0
set ::top_strip       20.0
set ::top_pin_channel 12.0
set ::top_site_x      0.054
set ::top_row_y       0.27

proc top_snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc top_snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "master $name is not loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tiles and the L
# ----------------------------------------------------------------------------
lassign [top_master_size cps_tile] ::tile_w ::tile_h

# The pitches round down to the grid, and keep back the fraction of a track
# by which the macro placer may move a tile to put its pins on tracks, so that
# no channel is wider than the specification allows (12.018 um in run 114).
set ::top_track_allowance 0.08
set ::tile_pitch_x [top_snap_down [expr {$::tile_w + $::top_channel - $::top_track_allowance}] $::top_site_x]
set ::tile_pitch_y [top_snap_down [expr {$::tile_h + $::top_channel - $::top_track_allowance}] $::top_row_y]

# The notch corner is the centre of the bounding box, so the box is twice
# the distance from the origin to the strip's upper edge, and twice half the
# south row with its margins.
set ::notch_x [top_snap [expr {$::top_margin + $::tile_pitch_x + 0.5 * ($::tile_w + $::top_track_allowance)}] \
                 $::top_site_x]
set ::notch_y [top_snap [expr {$::top_margin + $::tile_h + $::top_strip}] $::top_row_y]
set ::die_w   [expr {2.0 * $::notch_x}]
set ::die_h   [expr {2.0 * $::notch_y}]

set ::tile_site(u_tile_sw) [list $::top_margin $::top_margin R0]
set ::tile_site(u_tile_se) [list [expr {$::top_margin + $::tile_pitch_x}] $::top_margin MY]
set ::tile_site(u_tile_ne) [list [expr {$::top_margin + 2 * $::tile_pitch_x}] $::top_margin MY]
set ::tile_site(u_tile_nw) [list $::top_margin [expr {$::top_margin + $::tile_pitch_y}] MX]

if {$::top_margin + 3 * $::tile_pitch_x - $::top_channel > $::die_w - $::top_margin + 1e-6} {
  error "the south row of tiles does not fit the bounding box"
}

proc top_l_polygon {inset} {
  set x1 [expr {$::die_w - $inset}]
  set y1 [expr {$::die_h - $inset}]
  set xn [expr {$::notch_x - $inset}]
  set yn [expr {$::notch_y - $inset}]
  return [list $inset $inset  $x1 $inset  $x1 $yn  $xn $yn  $xn $y1  $inset $y1]
}

# ----------------------------------------------------------------------------
# Top area and the band above NW
# ----------------------------------------------------------------------------
set ::top_area [list [expr {$::top_margin + $::tile_w}] [expr {$::top_margin + $::tile_h}] \
                     $::notch_x [expr {$::die_h - $::top_margin}]]
set ::band_area [list $::top_margin [expr {$::top_margin + $::tile_pitch_y + $::tile_h}] \
                      [expr {$::top_margin + $::tile_w}] [expr {$::die_h - $::top_margin}]]
set ::strip_area [list [expr {$::top_margin + $::tile_w}] [expr {$::top_margin + $::tile_h}] \
                       [expr {$::die_w - $::top_margin}] $::notch_y]

# ----------------------------------------------------------------------------
# Tile pins at their planned sites
# ----------------------------------------------------------------------------
# The box, in die coordinates, that holds the pins of one tile whose names
# match a pattern. It reads the abstract and the planned site, so it serves
# before the tiles are placed.
proc tile_pin_box {tile pattern} {
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster cps_tile]
  lassign $::tile_site(u_tile_$tile) x0 y0 orient
  set box {}
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set xs [list [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}]]
        set ys [list [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
        if {$orient eq "MY"} {
          set xs [lmap x $xs {expr {$::tile_w - $x}}]
        }
        if {$orient eq "MX"} {
          set ys [lmap y $ys {expr {$::tile_h - $y}}]
        }
        set pin [list [expr {$x0 + [tcl::mathfunc::min {*}$xs]}] [expr {$y0 + [tcl::mathfunc::min {*}$ys]}] \
                      [expr {$x0 + [tcl::mathfunc::max {*}$xs]}] [expr {$y0 + [tcl::mathfunc::max {*}$ys]}]]
        if {$box eq {}} {
          set box $pin
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $pin 0])}] [expr {min([lindex $box 1], [lindex $pin 1])}] \
                        [expr {max([lindex $box 2], [lindex $pin 2])}] [expr {max([lindex $box 3], [lindex $pin 3])}]]
        }
      }
    }
  }
  if {$box eq {}} {
    error "no pin of cps_tile matches $pattern"
  }
  return $box
}
