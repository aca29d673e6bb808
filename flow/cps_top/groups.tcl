# ============================================================================
# groups.tcl : unit groups and placement regions of cps_top
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The coarse unit works on the level-1 macros, whose pins meet in the pin
# channel at the east end of the macro row. Its region is the top area above
# the strip, the rows of the top area beside the strip east of the phase box,
# and the east end of the band, where the level-3 macro stands. Without it the
# placer spreads the row buffers and the lane along the whole band.
set band_reach  100.0
set phase_width 60.0

set coarse_boxes [list \
  [list [lindex $::top_area 0] $::notch_y $::notch_x [lindex $::top_area 3]] \
  [list [expr {[lindex $::top_area 0] + $phase_width}] [expr {[lindex $::top_area 1] + $::top_channel}] \
        $::notch_x $::notch_y] \
  [list [expr {[lindex $::band_area 2] - $band_reach}] [lindex $::band_area 1] \
        [lindex $::band_area 2] [lindex $::band_area 3]]]

# The phase unit reads all four tiles and drives the south pins, so it sits
# where the two channels meet and in the upper half of the SW-SE channel.
set phase_boxes [list \
  [list [lindex $::top_area 0] [lindex $::top_area 1] \
        [expr {[lindex $::top_area 0] + $phase_width}] $::notch_y] \
  [list [lindex $::top_area 0] [expr {$::top_margin + 0.5 * $::tile_h}] \
        [expr {[lindex $::top_area 0] + $::top_channel}] [lindex $::top_area 1]]]

set unit_boxes [dict create u_coarse $coarse_boxes u_phase $phase_boxes]

# ----------------------------------------------------------------------------
# Members by name
# ----------------------------------------------------------------------------
# Registers keep their hierarchical names. Gates carry generated names, so
# each takes the unit that most of its neighbours belong to, over a few
# rounds. Every unit votes, and only the units above get a group. Wide nets
# (clock, reset, selects) are left out of the vote.
set max_net_pins 24
set rounds       8

set unit_of [dict create]
set free    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string first . $name] > 0} {
    dict set unit_of $name [lindex [split $name .] 0]
  } else {
    lappend free $name
  }
}

set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set names {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] < 2 || [llength $names] > $max_net_pins} {
    continue
  }
  foreach name $names {
    if {![dict exists $unit_of $name]} {
      dict lappend neighbours $name {*}$names
    }
  }
}

for {set round 0} {$round < $rounds} {incr round} {
  set found [dict create]
  foreach name $free {
    if {![dict exists $neighbours $name]} {
      continue
    }
    set votes [dict create]
    foreach other [dict get $neighbours $name] {
      if {[dict exists $unit_of $other]} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $name $best
  }
  if {[dict size $found] == 0} {
    break
  }
  set unit_of [dict merge $unit_of $found]
  set left {}
  foreach name $free {
    if {![dict exists $found $name]} {
      lappend left $name
    }
  }
  set free $left
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
dict for {unit boxes} $unit_boxes {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box llx lly urx ury
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
                              [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  }
  set group [odb::dbGroup_create $region $unit]
  set count 0
  dict for {name member_unit} $unit_of {
    if {$member_unit eq $unit} {
      $group addInst [$block findInst $name]
      incr count
    }
  }
  puts [format "group %-9s %6d instances in %d boxes" $unit $count [llength $boxes]]
}
