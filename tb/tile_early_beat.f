// ============================================================================
// tile_early_beat.f : file list of the tile's early pr_ beat check
// ============================================================================

// Memory and cell models
models/fakeram_256x64.v
models/ICGx1_ASAP7_75t_R.v

// Design
rtl/cps_clock_gate.sv
rtl/cps_ram_256x64.sv
rtl/cps_lane.sv
rtl/cps_window.sv
rtl/cps_row_buffer.sv
rtl/cps_halo_buffer.sv
rtl/cps_restrict.sv
rtl/cps_prolong.sv
rtl/cps_tile_ctrl.sv
rtl/cps_tile.sv

// Check
tb/tile_early_beat_tb.sv
