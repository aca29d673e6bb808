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
