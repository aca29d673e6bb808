# ============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner (WC: SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------
# RVT comes first because the first library sets the units. LVT and SLVT are
# offered for the late paths, and the SLVT share is checked below.
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Cells barred from mapping
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin of the same polarity, so only DFFHQNx1 to x3 map
# flops, and these are swapped to SDFHx1 to x3 after the floorplan. Scan flops
# are never inferred. Fractional drive cells crowd the pins.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    SDF*
    DFFHQx4*  DFFLQ*  DFFASRHQN*
    DHL*  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Registers stay as written, with their own polarity, so that the sign-off
# RTL check and the equivalence check can pair them by name. Registers that
# hold a constant go, because a kept one leaves its D pin unconstrained.
set_register_policy keep
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Flops become SDFH after the floorplan, whose setup is about 13 ps longer and
# whose scan mux loads D. Synthesis aims 20 ps inside the period to leave room.
set_layout_estimate -figures {aim 0.98}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Every load enable of sixteen bits or more becomes an ICGx1 in place of its hold
# multiplexers. The gates' test enables come out tied low and are joined to
# scan_en after the floorplan. The ring's registers keep their multiplexers,
# so that its crossings stay as they were reviewed.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_MIN_BITS) \
    -except $::env(SYNTH_GATE_EXCEPT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage             > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
# Flavors are told apart by the cell name ending: _R, _L and _SL.
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr counts other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set report [open $out_dir/vt_share.txt w]
puts $report [format "%-8s %8s" flavor cells]
foreach flavor {R L SL other} {
    puts $report [format "%-8s %8d" $flavor [dict get $counts $flavor]]
}
puts $report [format "%-8s %8d" total $total]
puts $report [format "%-8s %8.1f" slvt_pct $slvt_pct]
close $report
puts "SLVT share: [format %.1f $slvt_pct]% of $total cells"
if {$slvt_pct > 32.0} {
    error "SLVT share [format %.1f $slvt_pct]% is over the 32% limit"
}
