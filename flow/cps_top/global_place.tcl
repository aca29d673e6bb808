# ============================================================================
# global_place.tcl : release the keep-outs and unit regions
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strip and channel keep-outs
# ----------------------------------------------------------------------------
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# The regions shape global placement only. Repair adds cells that belong to
# no group, and the legalizer keeps every such cell out of all regions and
# pulls every member into its own, so with the regions in place it moved
# cells up to 240 um across region edges. Without them each cell goes to the
# nearest free site.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Timing-driven placement rebuffers ring inputs and leaves 11 of them with no
# port buffer, and the repair after it removed three more (run 111). Every
# input that switches gets its buffer back here. Every port buffer and the
# net between it and its port are set dont_touch, so that no later repair
# takes the buffer out or puts a weaker one behind it (ph_valid, run 112).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port buffer stands at its pin and drives as a BUFx4f at least, so that
# the wire to the pin is short and the repairs can time everything behind it.
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set weak_buffers {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* HB*}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

proc place_at_pin {inst port core inset} {
  set pin [$port getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set added 0
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [$port getName] in $clock_ports} {
    continue
  }

  # an existing port buffer
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* $master]} {
      foreach pattern $weak_buffers {
        if {[string match $pattern $master]} {
          $inst swapMaster [[ord::get_db] findMaster $port_buffer_cell]
          break
        }
      }
      place_at_pin $inst $port $core $inset
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr moved
      continue
    }
  }

  # an input that lost its buffer
  if {[$port getIoType] ne "INPUT"} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
                -buffer_name input_port -net_name input_port_net]
  set inst [$block findInst [get_full_name $buffer]]
  place_at_pin $inst $port $core $inset
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr added
}
puts "Port buffers placed at their pins: $moved, added: $added"
