# ============================================================================
# outline.tcl : die and core of cps_top as the L
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA)  [top_l_polygon 0]
set ::env(CORE_AREA) [top_l_polygon $::top_margin]

puts [format "cps_top: tile %.3f x %.3f, box %.3f x %.3f, notch from (%.3f, %.3f)" \
  $::tile_w $::tile_h $::die_w $::die_h $::notch_x $::notch_y]
