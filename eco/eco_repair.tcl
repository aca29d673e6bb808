# ============================================================================
# eco_repair.tcl : timing repair of the routed ECO on its own extraction
# ============================================================================

# The ECO's placement stage repairs its new cells on placement estimates,
# which read the FIFO's write side 180 ps better than the extracted layout
# did (run 125). This stage reads the routed ECO, extracts it as the final
# stage does, and repairs setup and hold on those wires. Only cells that the
# release does not have may be sized or removed, and only they move; the
# nets whose pins changed are routed again in an incremental round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_layout.odb 5_eco_layout.sdc

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_repair.txt w]

# ----------------------------------------------------------------------------
# Cells of the release, from its routed DEF
# ----------------------------------------------------------------------------
set ::start_names [dict create]
set channel [open $::env(ECO_START_DEF)]
set in_components 0
set start_logic 0
while {[gets $channel line] >= 0} {
  if {!$in_components} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    }
    continue
  }
  if {[regexp {^END COMPONENTS} $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set ::start_names [string map {\\ {}} $name] 1
    if {$master ni $::env(FILL_CELLS)} {
      incr start_logic
    }
  }
}
close $channel
if {[dict size $::start_names] == 0} {
  error "no components read from $::env(ECO_START_DEF)"
}

# Names are compared without DEF's escapes
proc is_start {inst} {
  return [dict exists $::start_names [string map {\\ {}} [$inst getName]]]
}

# Every cell of the release that is not fill is still in the ECO
set found 0
foreach inst [$block getInsts] {
  if {[is_start $inst] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    incr found
  }
}
if {$found != $start_logic} {
  error "$found of the release's $start_logic cells found in the ECO database"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X

proc extract_and_time {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  return [dict create \
    setup [sta::worst_slack -max -corner slow] \
    hold  [sta::worst_slack -min -corner fast] \
    tns   [sta::total_negative_slack -max -corner slow] \
    slew  [sta::max_slew_violation_count] \
    cap   [sta::max_capacitance_violation_count]]
}

proc report_figures {channel label figures} {
  puts $channel [format "%-7s setup %7.1f ps (SS)  tns %9.1f ps  hold %7.1f ps (FF)  slew violations %d  capacitance violations %d" \
    $label [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] \
    [dict get $figures slew] [dict get $figures cap]]
  flush $channel
}

set before [extract_and_time 5_eco_repair_before]
report_figures $report before $before
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_eco_repair_before_paths.txt

# ----------------------------------------------------------------------------
# Repair of the ECO's cells
# ----------------------------------------------------------------------------
set new_before 0
foreach inst [$block getInsts] {
  if {[is_start $inst]} {
    $inst setDoNotTouch 1
  } elseif {![[$inst getMaster] isFiller]} {
    incr new_before
  }
}
set_dont_touch [get_cells -quiet {input* output*}]
puts $report "cells of the release $start_logic, ECO cells before repair $new_before"

# Each net records its pins, their cells' masters and places, so that only
# the nets that the repair changed lose their wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[is_start $inst]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)]} {
  source $::env(ROUTER_REPAIR_SETTINGS)
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -verbose

set new_insts {}
foreach inst [$block getInsts] {
  if {![is_start $inst]} {
    lappend new_insts $inst
  }
}
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
check_placement -verbose
puts $report "ECO cells after repair [llength $new_insts]"

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts $report "nets with new wiring $changed"
flush $report
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_eco_repair_congestion.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 24 -verbose 1
set faults [detailed_route_num_drvs]
puts $report "detailed route: $faults violations"
if {$faults > 0 && [info exists ::env(ROUTER_ECO_ROUTE)]} {
  source $::env(ROUTER_ECO_ROUTE)
  set faults $::eco_route_faults
  puts $report "after mending: $faults violations"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
filler_placement $::env(FILL_CELLS)
check_placement

set after [extract_and_time 5_eco_repair_routed]
report_figures $report routed $after

# ----------------------------------------------------------------------------
# Threshold swaps where release paths still miss
# ----------------------------------------------------------------------------
# Rerouting the ECO's nets also reroutes some release nets around the new
# cells, and a release path can then miss, which the first round may not
# mend with the release's cells untouched. Cells of the same function and
# footprint in another threshold voltage keep every place, pin and wire, so
# the release's combinational cells may swap here. Registers, clock gates
# and the cells of the clock nets stay as they are, because the clock tree
# is kept.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {[dict get $after setup] < $::env(ECO_SETUP_MARGIN)} {
  set swappable 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set keep [expr {[$master isFiller] || [$master getType] ne "CORE" || [$master isBlock]
                    || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|TIE)} [$master getName]] || [on_clock_net $inst]}]
    $inst setDoNotTouch $keep
    if {!$keep} {
      incr swappable
    }
  }
  set_dont_touch [get_cells -quiet {input* output*}]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  puts $report "cells open to threshold swaps $swappable"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint \
    -skip_last_gasp -verbose
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      error "the threshold swaps added $name"
    }
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr swapped
      puts $report [format "swapped %-50s %s to %s" $name [dict get $masters_before $name] \
        [[$inst getMaster] getName]]
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "the threshold swaps removed cells"
  }
  puts $report "cells swapped to another threshold voltage $swapped"
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set after [extract_and_time 5_eco_repair_after]
}
report_figures $report after $after
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_eco_repair_after_paths.txt
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
