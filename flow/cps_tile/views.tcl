# ============================================================================
# views.tcl : tile abstract and one corner's timing view
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner  $::env(VIEW_CORNER)
set out     $::env(VIEW_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------
# With several corners loaded, every view takes the slow clock-to-output,
# which would hide hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The view SDC has no set_driving_cell, because the model would count the
# driver into every arc from the clock port.
if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name cps_tile_$corner -cell_name cps_tile $out/cps_tile_$corner.lib

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/cps_tile.lef
}

# ----------------------------------------------------------------------------
# Port slack against the budget
# ----------------------------------------------------------------------------
# The top's repairs time each tile port at the edge of its budget, from a view
# made of this view by scripts/budget_view.py: each output changes at its
# required time, whatever its load, and each input settles or holds later by
# its slack.
set side [dict get {slow max typical max fast min} $corner]
set channel [open $out/cps_tile_${corner}_port_slack.txt w]
puts $channel "# port direction slack_${side}_rise slack_${side}_fall required_${side}_rise required_${side}_fall (ps)"
puts $channel "# written by flow/cps_tile/views.tcl"
foreach object [get_ports *] {
    set figures {}
    foreach property {slack_${side}_rise slack_${side}_fall required_${side}_rise required_${side}_fall} {
        lappend figures [get_property $object [subst $property]]
    }
    puts $channel [format "%-28s %-6s %s" [get_full_name $object] [get_property $object direction] $figures]
}
close $channel
