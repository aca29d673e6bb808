# ============================================================================
# tile_feed_ir.tcl : static drop from the bumps to each tile placement
# ============================================================================

# The tile is read with its own grid, and its static drop is solved fed at
# its M6 supply pins, as its own sign-off feeds it, and then for each
# placement fed from the bumps over it through the top's M7, M8 and M9
# straps, laid as the top lays them over that placement. The difference is
# the top's share of the drop under a tile that draws its power over its
# whole area. Each cell draws the power of its row in the tile's sign-off
# run.
set out $::env(IR_OUT)
file mkdir $out

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_TILE_DEF)

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------
source scripts/grid_resistance.tcl
source $::env(ROUTER_GRID_SETTINGS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power of each cell
# ----------------------------------------------------------------------------
# Names are compared without DEF escapes, which the power table does not
# keep.
set powers {}
set channel [open $::env(IR_TILE_POWER)]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\s+(\S+)$} $line - name watts] || ![string is double -strict $watts]} {
    error "unreadable line in $::env(IR_TILE_POWER): $line"
  }
  dict set powers $name $watts
}
close $channel

set drawn 0.0
foreach inst [$block getInsts] {
  set key [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $key]} {
    error "no power for [$inst getName]"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $key]
  set drawn [expr {$drawn + [dict get $powers $key]}]
}
if {[llength [$block getInsts]] != [dict size $powers]} {
  error "[dict size $powers] powers for [llength [$block getInsts]] cells of the tile"
}

# ----------------------------------------------------------------------------
# Drop of each rail, fed at the tile's pins
# ----------------------------------------------------------------------------
proc worst_drop {file volts} {
  set channel [open $file]
  gets $channel
  set drop 0.0
  set pins 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      error "unreadable line in $file: $line"
    }
    set drop [expr {max($drop, abs($voltage - $volts))}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    error "no pin voltages in $file"
  }
  return [list $drop $pins]
}

set volts $::env(IR_VOLTS)
set report [open $out/tile.txt w]
puts $report "sheet and via resistances (ohm): $sheet"
puts $report [format "tile drawn in its own solves: %.4f mW on %d cells" [expr {1e3 * $drawn}] [dict size $powers]]
close $report
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}

set pins_drop {}
foreach net {VDD VSS} {
  solve_fed_at_pins $net $out/${net}_pins.voltage.csv
  dict set pins_drop $net [lindex [worst_drop $out/${net}_pins.voltage.csv [expr {$net eq "VDD" ? $volts : 0.0}]] 0]
}

# ----------------------------------------------------------------------------
# Grid definitions of both levels
# ----------------------------------------------------------------------------
# The straps and vias over a placement take the options of the top's own
# grid (and the tile's M6 straps those of the tile's grid), so that a change
# there reaches this check.
proc grid_options {file command grid layers} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set flag [expr {$command eq "add_pdn_stripe" ? "-layer" : "-layers"}]
  set pattern [format {^%s -grid %s %s \{?%s\}?(.*)$} $command $grid $flag $layers]
  if {![regexp -line $pattern $text - options]} {
    error "no $command -grid $grid $flag {$layers} in $file"
  }
  return [string trim $options]
}

set top_pdn  $::env(IR_TOP_PDN)
set tile_pdn $::env(IR_TILE_PDN)
set tile_m6  [grid_options $tile_pdn add_pdn_stripe core M6]
set joins [dict create \
  {M6 M7} [grid_options $top_pdn add_pdn_connect tiles {M6 M7}] \
  {M7 M8} [grid_options $top_pdn add_pdn_connect top {M7 M8}] \
  {M8 M9} [grid_options $top_pdn add_pdn_connect top {M8 M9}]]
set channel [open $top_pdn]
set starts_with GROUND
regexp -line {^define_pdn_grid -name top .*-starts_with (\S+)} [read $channel] - starts_with
close $channel
set top_layers {M7 M8 M9}
set straps {}
foreach layer $top_layers {
  dict set straps $layer [dict merge [list -starts_with $starts_with] [grid_options $top_pdn add_pdn_stripe top $layer]]
}

set core [$block getCoreArea]
set tile_core [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
set tile_size [list [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]

proc phase {value pitch} {
  set value [expr {fmod($value, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}

# Centre lines of the M7, M8 and M9 straps that the grid laid, in the tile's
# frame: {layer net axis centre}
proc laid_straps {} {
  global block dbu top_layers
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [set layer [[$box getTechLayer] getName]] ni $top_layers} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          lappend found [list $layer $net x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]]
        } else {
          lappend found [list $layer $net y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
        }
      }
    }
  }
  return $found
}

proc grid_shapes {} {
  global block
  set count 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

proc same_strap {strap others} {
  lassign $strap layer net axis centre
  foreach other $others {
    lassign $other other_layer other_net other_axis other_centre
    if {$layer eq $other_layer && $net eq $other_net && $axis eq $other_axis && abs($centre - $other_centre) < 0.002} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Drop of each placement, fed from the bumps over it
# ----------------------------------------------------------------------------
# A placement that mirrors an axis mirrors the straps across it, so that in
# the tile's frame each pair starts with the other net. The offset is taken a
# pitch back, because the grid lays no strap below its first pair, and a
# pair that starts below the core can still have its second strap inside.
# The router's grid builder drops a second set of straps on the same layer,
# so each layer is laid as one set of pairs. The laid straps must match the
# routed top's straps over the placement, mapped into the tile's frame, one
# for one.
set tile_swires {}
foreach net {VDD VSS} {
  dict set tile_swires $net [[$block findNet $net] getSWires]
}
set tile_shapes [grid_shapes]

set results [open $out/tile.csv w]
puts $results "placement,orient,net,bumps,straps,pins_v,bumps_v"
foreach placement $::env(IR_PLACEMENTS) {
  set frame {}
  set expected {}
  set channel [open $out/$placement/frame.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "strap"} {
      lappend expected [lrange $line 1 end]
    } else {
      dict set frame [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  set orient [dict get $frame orient]
  set flips [dict get {N {0 0} FN {1 0} FS {0 1} S {1 1}} $orient]

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name over -voltage_domains CORE
  add_pdn_stripe -grid over -layer M6 {*}$tile_m6
  foreach layer $top_layers {
    set options [dict get $straps $layer]
    dict with options {
      set axis [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL" ? 0 : 1}]
      set origin [lindex [dict get $frame origin] $axis]
      set first [expr {[lindex [dict get $frame parent_core] $axis] + ${-offset}}]
      set second [expr {$first + ${-width} + ${-spacing}}]
      set starts ${-starts_with}
      if {[lindex $flips $axis]} {
        set lead [expr {$origin + [lindex $tile_size $axis] - $second}]
        set starts [expr {$starts eq "POWER" ? "GROUND" : "POWER"}]
      } else {
        set lead [expr {$first - $origin}]
      }
      # The grid builder lays a pair a pitch back where a strap of it falls
      # inside the core. At a pitch shorter than the top's offset that pair
      # can lie before the top's first pair, so it is left out where the top
      # has none of its straps. Its strap centres lie at the offset and one
      # width and spacing on.
      set offset [expr {[phase [expr {$lead - [lindex $tile_core $axis]}] ${-pitch}] - ${-pitch}}]
      set start [expr {[lindex $tile_core $axis] + $offset}]
      set label [expr {$axis == 0 ? "x" : "y"}]
      set nets [expr {$starts eq "POWER" ? {VDD VSS} : {VSS VDD}}]
      set back [list [list $layer [lindex $nets 0] $label $start] \
                     [list $layer [lindex $nets 1] $label [expr {$start + ${-width} + ${-spacing}}]]]
      set known 0
      set inside 0
      foreach strap $back {
        set known [expr {$known || [same_strap $strap $expected]}]
        set centre [lindex $strap 3]
        set inside [expr {$inside || ($centre >= [lindex $tile_core $axis]
                                      && $centre <= [lindex $tile_size $axis] - [lindex $tile_core $axis])}]
      }
      if {$inside && !$known} {
        set offset [expr {$offset + ${-pitch}}]
      }
      add_pdn_stripe -grid over -layer $layer -width ${-width} -spacing ${-spacing} -pitch ${-pitch} \
        -offset $offset -starts_with $starts
    }
  }
  dict for {layers options} $joins {
    add_pdn_connect -grid over -layers $layers {*}$options
  }
  pdngen -dont_add_pins

  set laid [lsort -unique [laid_straps]]
  foreach strap $laid {
    if {![same_strap $strap $expected]} {
      error "$placement: strap $strap is not a strap of the top"
    }
  }
  foreach strap $expected {
    lassign $strap layer net axis centre
    set half [expr {[dict get $straps $layer -width] / 2.0}]
    set index [expr {$axis eq "x" ? 0 : 1}]
    if {$centre - $half >= [lindex $tile_core $index] && $centre + $half <= [lindex $tile_size $index] - [lindex $tile_core $index]
        && ![same_strap $strap $laid]} {
      error "$placement: the top's strap $strap was not laid"
    }
  }

  foreach net {VDD VSS} {
    set source $out/$placement/[string tolower $net].vsrc
    analyze_power_grid -net $net -vsrc $source -voltage_file $out/$placement/${net}_bumps.voltage.csv
    set drop [lindex [worst_drop $out/$placement/${net}_bumps.voltage.csv [expr {$net eq "VDD" ? $volts : 0.0}]] 0]
    set channel [open $source]
    set bumps [llength [split [string trim [read $channel]] \n]]
    close $channel
    puts $results [join [list $placement $orient $net $bumps [llength $laid] [dict get $pins_drop $net] $drop] ,]
  }

  # Next placement on the tile's own grid alone
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      if {$swire ni [dict get $tile_swires $net]} {
        odb::dbSWire_destroy $swire
      }
    }
  }
  pdngen -reset
  if {[grid_shapes] != $tile_shapes} {
    error "$placement: the grid laid over the tile was not fully removed"
  }
}
close $results
