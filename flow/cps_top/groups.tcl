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
# and the east end of the band. Without it the placer spreads the row buffers
# and the lane along the whole band.
set band_reach  100.0
set phase_width 60.0

set coarse_boxes [list \
  [list [lindex $::top_area 0] $::notch_y $::notch_x [lindex $::top_area 3]] \
  [list [expr {[lindex $::top_area 0] + $::top_channel + $phase_width}] [expr {[lindex $::top_area 1] + $::top_channel}] \
        $::notch_x $::notch_y] \
  [list [expr {[lindex $::band_area 2] - $band_reach}] [lindex $::band_area 1] \
        [lindex $::band_area 2] [lindex $::band_area 3]]]

# The phase unit reads all four tiles and drives the south pins, so it sits
# just east of the square where the two channels meet, and in the SW-SE
# channel, which it shares with the relays of the SW-SE link. The square
# itself is left to the wires that turn there. With the channel cut at the
# relays, the unit split in two and the phase outputs missed by 95 ps.
set phase_west  [expr {[lindex $::top_area 0] + $::top_channel}]
set phase_boxes [list \
  [list $phase_west [lindex $::top_area 1] [expr {$phase_west + $phase_width}] $::notch_y] \
  [list [lindex $::top_area 0] $::top_margin \
        [expr {[lindex $::top_area 0] + $::top_channel}] [lindex $::top_area 1]]]

# The loader stands at the west end of the band. Its density bus comes up
# from the pins over NW on M7, and its load bus reaches NW and SW the same
# way and SE and NE along the band and the top area, so that the bus stays
# out of the mouth of the NW-SW channel.
set loader_width 80.0
set loader_boxes [list \
  [list [lindex $::band_area 0] [lindex $::band_area 1] \
        [expr {[lindex $::band_area 0] + $loader_width}] [lindex $::band_area 3]]]

set unit_boxes [dict create u_coarse $coarse_boxes u_phase $phase_boxes u_loader $loader_boxes]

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

# ----------------------------------------------------------------------------
# Halo relays
# ----------------------------------------------------------------------------
# Each relay register of u_halo sits between the two pin groups of its link.
# Where the groups face each other across a channel, its region is the
# channel between them. Every other link runs along the strip, and its relays
# share one region, the strip east of the notch corner. Left free, the placer
# spread the SW-SE and NW-NE relays along the NW-SW channel, whose mouth then
# carried 127 halo wires whose pins all lie east of it.
set partner {hx {nw ne ne nw sw se se sw} hy {nw sw sw nw ne se se ne} \
             hy_corner {nw se se nw ne sw sw ne}}

proc add_group {name box members} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
                            [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "group %-16s %4d relays in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] {*}$box]
}

# A relay register drives its tile pin through an inverter, since the flops
# have only QN. The inverter joins its register's group, because a region
# keeps out every cell that is not a member.
proc relay_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lappend members $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$iterm isInputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[string first . [$cell getName]] < 0 && [$cell getGroup] eq "NULL" &&
            [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
          lappend members $cell
        }
      }
    }
  }
  return [lsort -unique $members]
}

# Two pin groups face each other where one channel width separates their
# edges and their spans along the edges lie within 50 um of each other. The
# tile's in and out groups of one link need not overlap along the edge.
set facing_reach 50.0

set strip_relays {}
dict for {link pairs} $partner {
  foreach {target source} $pairs {
    set members [relay_members "u_halo.${target}_${link}_in_*"]
    lassign [tile_pin_box $target "${link}_in_*"]  ax1 ay1 ax2 ay2
    lassign [tile_pin_box $source "${link}_out_*"] bx1 by1 bx2 by2
    set x_gap [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
    set y_gap [expr {max($ay1, $by1) - min($ay2, $by2)}]
    set facing_x [expr {$x_gap >= 0 && $x_gap <= $::top_channel + 1.0 && $y_gap < $facing_reach}]
    set facing_y [expr {$y_gap >= 0 && $y_gap <= $::top_channel + 1.0 && $x_gap < $facing_reach}]
    if {$facing_x || $facing_y} {
      add_group "u_halo_${target}_${link}" \
        [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]] \
        $members
    } else {
      lappend strip_relays {*}$members
    }
  }
}
add_group u_halo_strip [list $::notch_x [lindex $::strip_area 1] [lindex $::strip_area 2] [lindex $::strip_area 3]] \
  $strip_relays
