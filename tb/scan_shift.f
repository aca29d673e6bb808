// ============================================================================
// scan_shift.f : file list of the scan shift check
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

// Memory
models/fakeram_256x64.v

// Routed tile
build/cps_tile/final/cps_tile.v

// Check, and the folder of its shared part
+incdir+tb
tb/scan_shift_tb.sv
