# ============================================================================
# route_repair.tcl : hold repair on the routed tile
# ============================================================================

# Global routing overstates the short port nets, so port registers that met
# hold by 10 ps there met it by 0.1 ps once routed (run 008). Hold is
# repaired once more on the routed tile, and the new cells are routed in an
# incremental round. The extraction is not read back as SPEF here, so the
# repair does not time the extracted wires themselves (run 014). The routing
# stage drops the flow's margin variable, so the margin comes under a name of
# its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

global_route -start_incremental
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
