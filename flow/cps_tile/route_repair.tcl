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

# The port delays refer to the register nearest the tree's mean arrival,
# which the tree's stage chose on estimated wires. Sign-off chooses it on the
# routed tree, and read the hold of the hx_in_data paths at FF 3.9 ps under
# this stage's 10.3 ps (run 021). The constraints are read once more on the
# extracted wires, so that the repairs below meet every port against both
# references.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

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
# Input port paths keep a wider setup margin. Flat timing at the top read
# them up to 41 ps tighter in setup at SS than the tile alone, and 14 ps or
# more looser in hold at FF (run 205): the top's tree puts about 560 ps ahead
# of the tile's registers, and the derates grow with it. pr_data[24] kept
# three hold buffers, 57 ps at FF, for 32 ps of hold where the margin asks
# 10, and missed its inside budget by 3.8 ps in the flat. Hold buffers on
# input paths short of TILE_INPUT_SETUP_MARGIN come out too.
foreach path_end [find_timing_paths -path_delay max -corner slow -from [all_inputs -no_clocks] \
                      -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(TILE_INPUT_SETUP_MARGIN)] {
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
# Hold repair pads only the ends that miss the hold margin, with the
# router's options for that, which are kept with the tools. Padding also the
# ends that met the margin narrowly (2,400 of them) turned two buffers on
# pr_data[3] into delay cells, which took the path from 17 ps of hold at FF
# and 70 ps of setup at SS to 32 and 27, so that the flat's deeper clock left
# it over its inside budget. The margin already holds what flat timing takes
# from hold inside the tile.
set ::router_hold_options {}
if {[info exists ::env(ROUTER_HOLD_SETTINGS)]} {
    source $::env(ROUTER_HOLD_SETTINGS)
}
repair_timing -hold -hold_margin $::env(TILE_ROUTE_HOLD_MARGIN) {*}$::router_hold_options -verbose
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -hold_margin $::env(TILE_ROUTE_HOLD_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TILE_ROUTE_HOLD_MARGIN) {*}$::router_hold_options -verbose

# ----------------------------------------------------------------------------
# Faster flavors on the last setup paths
# ----------------------------------------------------------------------------
# The setup repair stops where its steps cost more area than they gain, and
# left the restriction's 44-bit sum, a ripple of eighteen full adders, at
# -0.2 ps in the tile and in flat timing. Cells of the worst paths under
# TILE_SETUP_FLOOR take the next faster flavor, RVT to LVT to SLVT, from the
# endpoint back, each kept only while the hold slack at its output stays at
# the hold margin. The flavors share a footprint, so nothing moves.
proc faster_flavor {name} {
    if {[regexp {^(.+)_ASAP7_75t_R$} $name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.+)_ASAP7_75t_L$} $name -> base]} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}

set faster 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max $::env(TILE_SETUP_FLOOR)] {
    set endpoint [get_property $path_end endpoint]
    foreach point [lreverse [get_property $path_end points]] {
        if {[get_property $endpoint slack_max] >= $::env(TILE_SETUP_FLOOR)} {
            break
        }
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
        set next [faster_flavor $cell]
        if {$next eq "" || [[[ord::get_db_block] findInst $inst] isDoNotTouch]} {
            continue
        }
        replace_cell $inst $next
        if {[get_property $pin slack_min] < $::env(TILE_HOLD_MARGIN)} {
            replace_cell $inst $cell
            continue
        }
        incr faster
    }
}
puts "Cells on the last setup paths in a faster flavor: $faster"
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
