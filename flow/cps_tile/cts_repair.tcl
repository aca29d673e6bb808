# ============================================================================
# cts_repair.tcl : port delays on the built tree, then repair
# ============================================================================

# The port budget counts from the mean clock arrival at the registers, which
# exists only once the tree is built. The SDC is read again for that, and
# scan_en is freed again so that shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_clock_latency.txt
report_clock_skew -digits 1    > $::env(REPORTS_DIR)/4_clock_skew.txt
