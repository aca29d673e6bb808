# ============================================================================
# macros.tcl : tiles and coarse-level SRAMs of cps_top
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc top_insts_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# place_macro puts the pins on tracks and may round a site up by a fraction
# of a track. A macro flush with the north edge or the notch is then moved
# back by whole tracks until it lies inside the core again.
proc top_place {name x y orient} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst  [[ord::get_db_block] findInst $name]
  set x_max [expr {round(($::die_w - $::top_margin) * $dbu)}]
  if {$y + 1e-6 >= $::notch_y} {
    set x_max [expr {round($::notch_x * $dbu)}]
  }
  set y_max [expr {round(($::die_h - $::top_margin) * $dbu)}]
  for {set step 0} {$step < 10} {incr step} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box xMax] <= $x_max && [$box yMax] <= $y_max} {
      break
    }
    if {[$box xMax] > $x_max} {
      set x [expr {$x - 0.048}]
    }
    if {[$box yMax] > $y_max} {
      set y [expr {$y - 0.048}]
    }
  }
  puts [format "placed %-40s %-4s at (%.3f, %.3f)" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
set tiles [top_insts_of cps_tile]
if {[llength $tiles] != 4} {
  error "expected four cps_tile instances, found [llength $tiles]"
}
foreach name {u_tile_sw u_tile_se u_tile_ne u_tile_nw} {
  if {[$block findInst $name] == "NULL"} {
    error "tile $name is missing"
  }
  top_place $name {*}$::tile_site($name)
}

# ----------------------------------------------------------------------------
# Level-1 pair and level-2 macro, flush with the notch and the north edge
# ----------------------------------------------------------------------------
# Both level-1 macros keep their pins on the edges that face the pin channel,
# so the west one is mirrored. The level-2 macro stands back to back with it
# and turns its pins to the column beside NW.
set level1 [top_insts_of fakeram7_256x256]
set level2 [top_insts_of fakeram_256x128]
if {[llength $level1] != 2 || [llength $level2] != 1} {
  error "expected two level-1 macros and one level-2 macro"
}
lassign [top_master_size fakeram7_256x256] l1_w l1_h
lassign [top_master_size fakeram_256x128]  l2_w l2_h

set macro_y    [expr {$::die_h - $::top_margin - $l1_h}]
set l1_east_x  [expr {$::notch_x - $l1_w}]
set l1_west_x  [expr {$l1_east_x - $::top_pin_channel - $l1_w}]
set l2_x       [expr {$l1_west_x - $l2_w}]

if {$l2_x < [lindex $::top_area 0]} {
  error "the macro row does not fit the top area"
}
top_place [lindex $level1 0] $l1_west_x $macro_y MY
top_place [lindex $level1 1] $l1_east_x $macro_y R0
top_place [lindex $level2 0] $l2_x [expr {$::die_h - $::top_margin - $l2_h}] R0

# ----------------------------------------------------------------------------
# Level-3 macro under the level-2 macro
# ----------------------------------------------------------------------------
# The level-3 macro stands under the level-2 macro with its pins on the same
# side, facing the column beside NW. At the east end of the band it left the
# band only 6.7 um under it to reach the top area, and the 400 wires of the
# coarse row buffer overflowed there.
set level3 [top_insts_of fakeram7_128x64]
if {[llength $level3] != 1} {
  error "expected one level-3 macro"
}
lassign [top_master_size fakeram7_128x64] l3_w l3_h
# The gap takes up the track snapping of place_macro and lies inside the row
# halos of both macros.
set l3_gap 1.08
set l3_y   [expr {$::die_h - $::top_margin - $l2_h - $l3_gap - $l3_h}]
if {$l3_y < $::notch_y + $::top_channel} {
  error "the level-3 macro does not fit under the level-2 macro"
}
top_place [lindex $level3 0] $l2_x $l3_y R0

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set macros [concat $tiles $level1 $level2 $level3]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  foreach other $macros {
    if {$other eq $name} {
      continue
    }
    set other_box [[$block findInst $other] getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      error "$name overlaps $other"
    }
  }
  if {[$box xMax] > round($::notch_x * $dbu) && [$box yMax] > round($::notch_y * $dbu)} {
    error "$name reaches into the notch"
  }
}
