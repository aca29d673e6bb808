// ============================================================================
// scan_functional.f : file list of the gate-level functional scan check
// ============================================================================

// Standard cells, RVT from the platform
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

// Standard cells, LVT and SLVT renamed from RVT by make
build/scan_shift/cells/asap7sc7p5t_AO_LVT.v
build/scan_shift/cells/asap7sc7p5t_INVBUF_LVT.v
build/scan_shift/cells/asap7sc7p5t_OA_LVT.v
build/scan_shift/cells/asap7sc7p5t_SEQ_LVT.v
build/scan_shift/cells/asap7sc7p5t_SIMPLE_LVT.v
build/scan_shift/cells/asap7sc7p5t_AO_SLVT.v
build/scan_shift/cells/asap7sc7p5t_INVBUF_SLVT.v
build/scan_shift/cells/asap7sc7p5t_OA_SLVT.v
build/scan_shift/cells/asap7sc7p5t_SEQ_SLVT.v
build/scan_shift/cells/asap7sc7p5t_SIMPLE_SLVT.v

// Memories
models/fakeram_256x64.v
models/fakeram7_256x256.v
models/fakeram_256x128.v
models/fakeram7_128x64.v

// Routed tile and top
build/cps_tile/final/cps_tile.v
build/cps_top/final/cps_top.v

// Top-level testbench on the sweeps run, the shortest with non-zero phases
+define+SCAN_FUNCTIONAL
+test=sweeps
tb/cps_top_tb.sv

// Scan outputs against the last flops, which make lists in scan_out_last.svh
tb/scan_out_check.sv
