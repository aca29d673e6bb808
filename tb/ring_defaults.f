// ============================================================================
// ring_defaults.f : file list of the reset-defaults check
// ============================================================================

// Memory and cell models
models/fakeram_256x64.v
models/fakeram7_256x256.v
models/fakeram_256x128.v
models/fakeram7_128x64.v
models/ICGx1_ASAP7_75t_R.v

// Design
rtl/cps_sync.sv
rtl/cps_clock_gate.sv
rtl/cps_cdc_send.sv
rtl/cps_cdc_receive.sv
rtl/cps_ram_256x64.sv
rtl/cps_ram_256x256.sv
rtl/cps_ram_256x128.sv
rtl/cps_ram_128x64.sv
rtl/cps_lane.sv
rtl/cps_window.sv
rtl/cps_row_buffer.sv
rtl/cps_halo_buffer.sv
rtl/cps_restrict.sv
rtl/cps_prolong.sv
rtl/cps_tile_ctrl.sv
rtl/cps_tile.sv
rtl/cps_halo_xchg.sv
rtl/cps_coarse_window.sv
rtl/cps_coarse_operator.sv
rtl/cps_coarse_merge.sv
rtl/cps_coarse_restrict.sv
rtl/cps_coarse_prolong.sv
rtl/cps_coarse_correct.sv
rtl/cps_coarse_gather.sv
rtl/cps_coarse_scatter.sv
rtl/cps_coarse_ctrl.sv
rtl/cps_coarse.sv
rtl/cps_ring_chain.sv
rtl/cps_ring.sv
rtl/cps_loader.sv
rtl/cps_phase.sv
rtl/cps_vseq.sv
rtl/cps_top.sv

// Check, and the folder of its shared part
+incdir+tb
tb/ring_defaults_tb.sv
