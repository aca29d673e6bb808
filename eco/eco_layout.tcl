# ============================================================================
# eco_layout.tcl : functional ECO on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_layout.txt w]

proc count_insts {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# ----------------------------------------------------------------------------
# Start cells stay where they are
# ----------------------------------------------------------------------------
# Fill comes out so that new cells find room; it is placed again at the end.
set start_count [count_insts]
remove_fillers
puts $report "instances at the start $start_count, after taking out fill [count_insts]"

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
source $::env(ECO_EDITS)
puts $report "new instances [llength $eco_new_insts]"
puts $report "removed instances [llength $eco_removed]"

# ----------------------------------------------------------------------------
# Placement and repair of the new cells
# ----------------------------------------------------------------------------
# The phase unit is dense, and new cells packed side by side left more nets
# than tracks there (run 125), so each new cell keeps a site free each side.
set_placement_padding -instances $eco_new_insts -left 1 -right 1
detailed_placement
check_placement -verbose

# Start cells keep their masters, so the repair sizes and buffers only what
# the ECO added.
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)]} {
  source $::env(ROUTER_REPAIR_SETTINGS)
}
estimate_parasitics -placement
puts $report [format "after placement: setup %.1f ps (SS), hold %.1f ps (FF)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
set eco_new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend eco_new_insts $inst
  }
}
set_placement_padding -instances $eco_new_insts -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts $report [format "after repair: setup %.1f ps (SS), hold %.1f ps (FF), %d new instances" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [llength $eco_new_insts]]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_eco_repair_paths.txt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $eco_new_insts {
  set box [$inst getBBox]
  puts $report [format "placed %-50s %-24s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Nets whose pins changed lose their old wires, and incremental global
# routing gives them guides.
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set touched([$net getName]) $net
    }
  }
}
foreach name $eco_touched_insts {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set touched([$net getName]) $net
    }
  }
}
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set touched($name) $net
  }
}
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets with new wiring [array size touched]"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# One call of the router, then its own mending of what is left. Faults that
# remain are reported here and judged by sign-off, so the stage ends within
# a bounded time.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 24 -verbose 1
set faults [detailed_route_num_drvs]
puts $report "detailed route: $faults violations"
if {$faults > 0 && [info exists ::env(ROUTER_ECO_ROUTE)]} {
  source $::env(ROUTER_ECO_ROUTE)
  set faults $::eco_route_faults
  puts $report "after mending: $faults violations"
}

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
puts $report "instances at the end [count_insts]"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
