# ============================================================================
# tile_feed_ir.tcl : static drop from the bumps to one tile's cells
# ============================================================================

# The tile is read with its own grid, and its static drop is solved twice:
# fed at its M6 supply pins, as its own sign-off feeds it, and fed from the
# bumps over it through the top's M7, M8 and M9 straps, laid as the top lays
# them over u_tile_sw. The difference is the top's share of the drop under a
# tile that draws its power over its whole area. Cell powers follow the
# timer's power at one switching activity for the whole tile, chosen so that
# the tile draws the power of its own sign-off run.
set platform $::env(PLATFORM_DIR)
set out      $::env(IR_OUT)
file mkdir $out

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(IR_TILE_DB)

set ::clock_tree_built 1
read_sdc constraints/cps_tile.sdc
set_propagated_clock [all_clocks]
read_spef $::env(IR_TILE_SPEF)

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------
# The technology LEF gives none. Sheet resistances follow from the platform's
# resistance per micron at each layer's least width, vias take theirs per
# cut, and M8 and M9 have the sheet resistance of M7, as in the kit.
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set sheet {}
foreach {- layer ohms} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $text] {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  dict set sheet $layer [expr {$ohms * 1e3 * $width}]
}
foreach {- layer ohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
  dict set sheet $layer [expr {$ohms * 1e3}]
}
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  if {![dict exists $sheet $layer]} {
    error "no resistance for $layer in $platform/setRC.tcl"
  }
  [$tech findLayer $layer] setResistance [dict get $sheet $layer]
}

# ----------------------------------------------------------------------------
# Switching activity for the tile's power
# ----------------------------------------------------------------------------
proc tile_mw {activity} {
  set_power_activity -global -activity $activity
  return [expr {1e3 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
}
set low  [tile_mw 0.1]
set high [tile_mw 0.2]
set activity [expr {0.1 + 0.1 * ($::env(IR_TILE_MW) - $low) / ($high - $low)}]
set drawn [tile_mw $activity]

# ----------------------------------------------------------------------------
# Drop of each rail, fed at the tile's pins and from the bumps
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
set report [open $out/tile_feed_ir.txt w]
puts $report "sheet and via resistances (ohm): $sheet"
puts $report [format "tile power %.2f mW at activity %.3f (target %.2f mW)" $drawn $activity $::env(IR_TILE_MW)]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
}

set pins_drop {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $out/${net}_pins.voltage.csv
  lassign [worst_drop $out/${net}_pins.voltage.csv [expr {$net eq "VDD" ? $volts : 0.0}]] drop pins
  dict set pins_drop $net $drop
  puts $report [format "%s fed at the tile's pins:  %6.2f mV (%.3f%%) over %d pins" $net [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $volts}] $pins]
}

# ----------------------------------------------------------------------------
# The top's straps over the tile
# ----------------------------------------------------------------------------
# The tile's own grid stays as routed. A grid of its own repeats the tile's
# M6 straps, so that the vias to the top's M7 straps can be placed, and adds
# the top's M7, M8 and M9 straps. Their offsets are the top's, moved from the
# top's core corner (1.08 um) to the tile's (0.54 um inside a tile placed at
# 1.104 um).
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name over -voltage_domains CORE

set shift [expr {1.104 - 1.08 + 0.54}]
proc top_offset {offset pitch} {
  set value [expr {fmod($offset - $::shift, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}
add_pdn_stripe -grid over -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid over -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset [top_offset 5.4 10.8]
add_pdn_stripe -grid over -layer M8 -width 2.0   -spacing 1.2   -pitch 10.8 -offset [top_offset 2.7 10.8]
add_pdn_stripe -grid over -layer M9 -width 2.0   -spacing 1.2   -pitch 10.8 -offset [top_offset 2.7 10.8]
add_pdn_connect -grid over -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid over -layers {M7 M8}
add_pdn_connect -grid over -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins

set worst_total 0.0
set worst_share 0.0
foreach net {VDD VSS} source [list $::env(IR_VSRC_VDD) $::env(IR_VSRC_VSS)] {
  analyze_power_grid -net $net -vsrc $source -voltage_file $out/${net}_bumps.voltage.csv
  lassign [worst_drop $out/${net}_bumps.voltage.csv [expr {$net eq "VDD" ? $volts : 0.0}]] drop pins
  set total [expr {100.0 * $drop / $volts}]
  set share [expr {100.0 * ($drop - [dict get $pins_drop $net]) / $volts}]
  set worst_total [expr {max($worst_total, $total)}]
  set worst_share [expr {max($worst_share, $share)}]
  set channel [open $source]
  set bumps [llength [split [string trim [read $channel]] \n]]
  close $channel
  puts $report [format "%s fed from %2d bumps:  %6.2f mV (%.3f%%), of which the top's grid %.3f%%" $net $bumps \
    [expr {$drop * 1e3}] $total $share]
}
set verdict [expr {$worst_total <= $::env(IR_TOTAL_PCT) && $worst_share <= $::env(IR_TOP_PCT) ? "PASS" : "FAIL"}]
puts $report [format "TILE-FEED-IR %s: %.3f%% in all (at most %s%%), %.3f%% in the top's grid (at most %s%%)" \
  $verdict $worst_total $::env(IR_TOTAL_PCT) $worst_share $::env(IR_TOP_PCT)]
close $report
