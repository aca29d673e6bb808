# ============================================================================
# regions.tcl : cell density of the top's floorplan regions
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set regions [dict create \
  top_area   $::top_area \
  band       $::band_area \
  strip      [list $::notch_x [expr {$::top_margin + $::tile_h}] \
                   [expr {$::die_w - $::top_margin}] $::notch_y] \
  channel_ns [list $::top_margin [expr {$::top_margin + $::tile_h}] \
                   [expr {$::top_margin + $::tile_w}] [expr {$::top_margin + $::tile_pitch_y}]] \
  channel_we [list [expr {$::top_margin + $::tile_w}] $::top_margin \
                   [expr {$::top_margin + $::tile_pitch_x}] [expr {$::top_margin + $::tile_h}]] \
  channel_ee [list [expr {$::top_margin + $::tile_pitch_x + $::tile_w}] $::top_margin \
                   [expr {$::top_margin + 2 * $::tile_pitch_x}] [expr {$::top_margin + $::tile_h}]]]

proc overlap {box llx lly urx ury} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set w [expr {min([$box xMax] / double($dbu), $urx) - max([$box xMin] / double($dbu), $llx)}]
  set h [expr {min([$box yMax] / double($dbu), $ury) - max([$box yMin] / double($dbu), $lly)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# ----------------------------------------------------------------------------
# Density per region
# ----------------------------------------------------------------------------
proc report_regions {regions channel} {
  set block [ord::get_db_block]
  puts $channel [format "%-11s %9s %9s %9s %8s %7s" region area_um2 macro_um2 cell_um2 cells util_pct]
  foreach name [dict keys $regions] {
    lassign [dict get $regions $name] llx lly urx ury
    set area [expr {($urx - $llx) * ($ury - $lly)}]
    set macro_area 0.0
    set cell_area  0.0
    set cells      0
    foreach inst [$block getInsts] {
      set shared [overlap [$inst getBBox] $llx $lly $urx $ury]
      if {$shared == 0.0} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $shared}]
      } else {
        set cell_area [expr {$cell_area + $shared}]
        incr cells
      }
    }
    set free [expr {$area - $macro_area}]
    set util [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}]
    puts $channel [format "%-11s %9.0f %9.0f %9.0f %8d %7.1f" $name $area $macro_area $cell_area $cells $util]
  }
}
