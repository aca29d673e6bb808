# ============================================================================
# report_stage.tcl : top timing and clock figures after the tree
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out     $::env(STAGE_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design at SS and FF
# ----------------------------------------------------------------------------
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $::env(TILE_VIEWS)/cps_tile_$corner.lib
}
read_db $::env(STAGE_DB)

source flow/cps_top/set_rc.tcl

switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global    { estimate_parasitics -global_routing }
  spef      {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(STAGE_SPEF)
    }
  }
}

# The port delays count from the register nearest the mean clock arrival,
# which is chosen once the wires are in. Chosen before them, it came 10 ps
# late and the report read the top's worst setup path 9.5 ps under sign-off
# (run 131).
set ::clock_tree_built 1
read_sdc constraints/cps_top.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set summary [open $out/timing_summary.txt w]
puts $summary [format "%-22s %10.1f" "setup wns ps (SS)" [sta::worst_slack -max -corner slow]]
puts $summary [format "%-22s %10.1f" "setup tns ps (SS)" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "%-22s %10.1f" "hold wns ps (FF)"  [sta::worst_slack -min -corner fast]]
puts $summary [format "%-22s %10.1f" "hold tns ps (FF)"  [sta::total_negative_slack -min -corner fast]]
puts $summary [format "%-22s %10.1f" "hold wns ps (SS)"  [sta::worst_slack -min -corner slow]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end                                          > $out/setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1                  > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end                                          > $out/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 \
    > $out/clock_latency_$corner.txt
  report_clock_skew -corner $corner -digits 1    > $out/clock_skew_$corner.txt
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/cells.txt w]
puts $report [format "%-14s %10d" cells $cells]
puts $report [format "%-14s %10d" "clock cells" $clock_cells]
puts $report [format "%-14s %10.1f" "area um2" $cell_area]
foreach flavor {R L SL} {
  puts $report [format "%-14s %10d %6.1f%%" $flavor [dict get $counts $flavor] \
                    [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
close $report

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# The clock-gating setup and hold checks of every gate's enable, worst first
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == ENA"]
report_checks -path_delay max -corner slow -to $gate_enables -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/gate_setup.txt
report_checks -path_delay min -corner fast -to $gate_enables -group_path_count 20 \
  -endpoint_path_count 1 -format end > $out/gate_hold.txt
