# ============================================================================
# route_repair.tcl : setup and hold repair on extracted routed wires
# ============================================================================

# The global route stage repairs nothing at this level (SKIP_INCREMENTAL_REPAIR),
# so timing is repaired once here, on extracted wires, and new and resized
# cells are routed in an incremental round. The routing stage drops the
# flow's margin variables, so the margins come under names of their own.
# The parasitics pass through a SPEF file, as sign-off reads them. Timed on
# the extraction held in the session, the repair saw 43 ps more setup slack
# on the u_phase products than the SPEF of the same wires gave (run 109).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_repair.spef
}

# The port delays count from the mean clock arrival, which the routed tree
# moves, so the SDC is read again as in the clock tree stage. Without this
# the flow kept the arrival of the placed tree and passed ph_valid, which
# sign-off's reading of the same layout failed by 11.9 ps (run 107).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_dont_touch [get_cells -quiet {input* output*}]

# Repair settings of the router in use, kept with the tools
if {[info exists ::env(ROUTER_REPAIR_SETTINGS)]} {
  source $::env(ROUTER_REPAIR_SETTINGS)
}
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) \
  -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
