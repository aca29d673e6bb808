# ============================================================================
# route_repair.tcl : setup and hold repair on the routed tile
# ============================================================================

# Global routing overstates the short port nets, so port registers that met
# hold by 10 ps there met it by 0.1 ps once routed (run 008). Hold is
# repaired once more on the routed tile, and the new cells are routed in an
# incremental round. The extraction is read back as SPEF at both corners, so
# that the repair times the extracted wires as the final report does (run
# 014 repaired on estimates). The routing stage drops the flow's margin
# variables, so the margins come under names of their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_repair.spef
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Surplus hold buffers
# ----------------------------------------------------------------------------
# The tree's stage repairs hold on estimated wires and put up to seven hold
# buffers on input port paths, which then missed setup by 21 ps once routed
# (run 019). Hold buffers on paths short of the setup margin come out, and
# hold is repaired again on the extracted wires, which takes fewer.
set surplus {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $::env(TILE_SETUP_MARGIN)] {
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
        if {[string match hold* $name]} {
            lappend surplus $name
        }
    }
}
set surplus [lsort -unique $surplus]
puts "Hold buffers on paths short of setup: [llength $surplus]"
if {[llength $surplus]} {
    remove_buffers {*}$surplus
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
