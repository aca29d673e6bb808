// ============================================================================
// coarse_mean.f : file list of the level-3 mean check
// ============================================================================

// Design
rtl/cps_coarse_merge.sv
rtl/cps_coarse_restrict.sv

// Check
tb/coarse_mean_tb.sv
