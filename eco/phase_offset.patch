diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/cps_phase.sv b/rtl/cps_phase.sv
--- a/rtl/cps_phase.sv	2026-12-23 22:52:49.077434407 +0000
+++ b/rtl/cps_phase.sv	2026-12-23 22:56:59.637294907 +0000
@@ -8,6 +8,7 @@
 
   input  logic         start,
   input  logic [15:0]  scale,
+  input  logic [9:0]   offset,
   output logic         done,
 
   output logic [3:0]   po_req,
@@ -111,7 +112,8 @@
   // Scale, two stages
   // ==========================================================================
   // Only product bits [21:12] survive the wrap, so the multiply is cut to 22
-  // bits and split at bit 8 of the scale.
+  // bits and split at bit 8 of the scale. The offset enters the same sum at
+  // bit 12, which adds it modulo 1024 at the cost of one carry-save level.
   logic             prod_valid;
   logic [3:0][21:0] prod_low;
   logic [3:0][13:0] prod_high;
@@ -138,7 +140,7 @@
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      wrapped[i] = prod_low[i] + {prod_high[i], 8'd0};
+      wrapped[i] = prod_low[i] + {prod_high[i], 8'd0} + {offset, 12'd0};
       phase_word[10*i +: 10] = wrapped[i][21:12];
     end
   end
@@ -238,10 +240,17 @@
 
   assign checking = rst_n && reset_seen;
 
+  // The offset may change only while no word is in the scale stages
+  logic [9:0] offset_last;
+
+  always_ff @(posedge clk)
+    offset_last <= offset;
+
   always @(posedge clk) begin
     if (checking) begin
       fifo_no_overflow: assert (!phase_valid || fill != 4'(DEPTH) || pop);
       response_one_hot: assert ($onehot0(po_valid));
+      offset_steady: assert (!(pot_valid || prod_valid) || offset == offset_last);
     end
   end
 
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/cps_ring.sv b/rtl/cps_ring.sv
--- a/rtl/cps_ring.sv	2026-12-23 22:52:49.078217386 +0000
+++ b/rtl/cps_ring.sv	2026-12-23 22:56:59.637618303 +0000
@@ -23,13 +23,14 @@
   output logic [3:0]  cfg_nu2,
   output logic [3:0]  cfg_nu3,
   output logic [15:0] cfg_scale,
+  output logic [9:0]  cfg_offset,
 
   input  logic        st_busy,
   input  logic [7:0]  st_frames,
   input  logic [15:0] st_clamps
 );
 
-  localparam int CFG_W    = 33;
+  localparam int CFG_W    = 43;
   localparam int STATUS_W = 26;
 
   // Either reset returns both ends of each crossing to idle
@@ -48,6 +49,7 @@
   logic [3:0]          ring_nu2;
   logic [3:0]          ring_nu3;
   logic [15:0]         ring_scale;
+  logic [9:0]          ring_offset;
   logic                cfg_dirty;
   logic                cfg_taken;
   logic                cfg_busy;
@@ -75,7 +77,8 @@
     .cfg_nu1     (ring_nu1),
     .cfg_nu2     (ring_nu2),
     .cfg_nu3     (ring_nu3),
-    .cfg_scale   (ring_scale)
+    .cfg_scale   (ring_scale),
+    .cfg_offset  (ring_offset)
   );
 
   // The whole set is sent again after either reset
@@ -101,7 +104,7 @@
     .clk       (ring_clk),
     .rst_n     (ring_end_rst_n),
     .start     (cfg_dirty),
-    .data      ({ring_scale, ring_nu3, ring_nu2, ring_nu1, ring_nvc}),
+    .data      ({ring_offset, ring_scale, ring_nu3, ring_nu2, ring_nu1, ring_nvc}),
     .taken     (cfg_taken),
     .busy      (cfg_busy),
     .req       (cfg_req),
@@ -126,6 +129,7 @@
   assign cfg_nu2   = cfg_core[12:9];
   assign cfg_nu3   = cfg_core[16:13];
   assign cfg_scale = cfg_core[32:17];
+  assign cfg_offset = cfg_core[42:33];
 
   // Complete set waiting for a frame boundary
   always_ff @(posedge clk) begin
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/cps_ring_chain.sv b/rtl/cps_ring_chain.sv
--- a/rtl/cps_ring_chain.sv	2026-12-23 22:52:49.078217386 +0000
+++ b/rtl/cps_ring_chain.sv	2026-12-23 22:56:59.637835140 +0000
@@ -19,7 +19,8 @@
   output logic [3:0]  cfg_nu1,
   output logic [3:0]  cfg_nu2,
   output logic [3:0]  cfg_nu3,
-  output logic [15:0] cfg_scale
+  output logic [15:0] cfg_scale,
+  output logic [9:0]  cfg_offset
 );
 
   // ==========================================================================
@@ -32,6 +33,7 @@
   localparam int REG_CTRL   = 0;
   localparam int REG_SWEEPS = 1;
   localparam int REG_SCALE  = 2;
+  localparam int REG_OFFSET = 3;
   localparam int REG_STATUS = 4;
   localparam int REG_CLAMP  = 5;
 
@@ -73,12 +75,14 @@
       cfg_nu2   <= SWEEPS_DEFAULT[7:4];
       cfg_nu3   <= SWEEPS_DEFAULT[11:8];
       cfg_scale <= SCALE_DEFAULT;
+      cfg_offset <= 10'd0;
     end else if (update) begin
       cfg_nvc   <= chain[REG_CTRL][4:0];
       cfg_nu1   <= chain[REG_SWEEPS][3:0];
       cfg_nu2   <= chain[REG_SWEEPS][7:4];
       cfg_nu3   <= chain[REG_SWEEPS][11:8];
       cfg_scale <= chain[REG_SCALE];
+      cfg_offset <= chain[REG_OFFSET][9:0];
     end
   end
 
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/cps_top.sv b/rtl/cps_top.sv
--- a/rtl/cps_top.sv	2026-12-23 22:52:49.078217386 +0000
+++ b/rtl/cps_top.sv	2026-12-23 22:56:59.638099475 +0000
@@ -76,6 +76,7 @@
   logic [3:0]  cfg_nu2;
   logic [3:0]  cfg_nu3;
   logic [15:0] cfg_scale;
+  logic [9:0]  cfg_offset;
   logic        busy;
   logic [7:0]  frame_count;
   logic [15:0] clamp_count;
@@ -98,6 +99,7 @@
     .cfg_nu2         (cfg_nu2),
     .cfg_nu3         (cfg_nu3),
     .cfg_scale       (cfg_scale),
+    .cfg_offset      (cfg_offset),
     .st_busy         (busy),
     .st_frames       (frame_count),
     .st_clamps       (clamp_count)
@@ -113,6 +115,7 @@
   logic        emit_start;
   logic        emit_done;
   logic [15:0] phase_scale;
+  logic [9:0]  phase_offset;
   logic        sq_cmd_valid;
   logic [2:0]  sq_cmd_op;
   logic        sq_cmd_color;
@@ -134,6 +137,7 @@
     .cfg_nu2      (cfg_nu2),
     .cfg_nu3      (cfg_nu3),
     .cfg_scale    (cfg_scale),
+    .cfg_offset   (cfg_offset),
     .load_start   (load_start),
     .load_first   (load_first),
     .load_done    (load_done),
@@ -141,6 +145,7 @@
     .emit_start   (emit_start),
     .emit_done    (emit_done),
     .phase_scale  (phase_scale),
+    .phase_offset (phase_offset),
     .sq_cmd_valid (sq_cmd_valid),
     .sq_cmd_op    (sq_cmd_op),
     .sq_cmd_color (sq_cmd_color),
@@ -193,6 +198,7 @@
     .rst_n    (core_rst_n),
     .start    (emit_start),
     .scale    (phase_scale),
+    .offset   (phase_offset),
     .done     (emit_done),
     .po_req   (po_req),
     .po_row   (po_row),
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/rtl/cps_vseq.sv b/rtl/cps_vseq.sv
--- a/rtl/cps_vseq.sv	2026-12-23 22:52:49.078217386 +0000
+++ b/rtl/cps_vseq.sv	2026-12-23 22:56:59.638392575 +0000
@@ -13,6 +13,7 @@
   input  logic [3:0]  cfg_nu2,
   input  logic [3:0]  cfg_nu3,
   input  logic [15:0] cfg_scale,
+  input  logic [9:0]  cfg_offset,
 
   output logic        load_start,
   input  logic        load_first,
@@ -22,6 +23,7 @@
   output logic        emit_start,
   input  logic        emit_done,
   output logic [15:0] phase_scale,
+  output logic [9:0]  phase_offset,
 
   output logic        sq_cmd_valid,
   output logic [2:0]  sq_cmd_op,
@@ -111,6 +113,13 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      phase_offset <= 10'd0;
+    else if (cfg_take)
+      phase_offset <= cfg_offset;
+  end
+
   // ==========================================================================
   // V-cycle step table
   // ==========================================================================
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/cps_model.py b/model/cps_model.py
--- a/model/cps_model.py	2026-12-23 22:52:49.074632142 +0000
+++ b/model/cps_model.py	2026-12-23 22:56:59.638663844 +0000
@@ -61,6 +61,7 @@
     nu2: int = 1
     nu3: int = 5
     scale: int = 1024
+    offset: int = 0
 
     def cycles(self):
         # REG0 reads 0 as 16
@@ -70,7 +71,7 @@
         return [self.nvc & 0x1F,
                 (self.nu1 & 0xF) | (self.nu2 & 0xF) << 4 | (self.nu3 & 0xF) << 8,
                 self.scale & 0xFFFF,
-                0]
+                self.offset & 0x3FF]
 
 
 # ----------------------------------------------------------------------------
@@ -291,11 +292,11 @@
     return fields[0], clamps
 
 
-def phase_of(v, scale):
-    return ((as_grid(v) * int(scale)) >> 12) & 1023
+def phase_of(v, scale, offset=0):
+    return (((as_grid(v) * int(scale)) >> 12) + int(offset)) & 1023
 
 
-def solve_color(density, nvc=16, nu1=1, nu2=1, nu3=5, scale=1024, trace=None):
+def solve_color(density, nvc=16, nu1=1, nu2=1, nu3=5, scale=1024, trace=None, offset=0):
     """Solve one colour.
 
     Returns (phase, v, rms, clamps). rms[0] is the level-0 residual RMS before
@@ -309,7 +310,7 @@
     v = np.zeros((GRID, GRID), dtype=np.int64)
     s = color_scale(density)
     if s == 0:
-        return phase_of(v, scale), v, [], 0
+        return phase_of(v, scale, offset), v, [], 0
 
     t0, rhs0 = level0_terms(density, s)
     rms = [residual_rms(v, rhs0)]
@@ -318,7 +319,7 @@
         v, count = vcycle(v, t0, rhs0, config, trace)
         clamps = min(CLAMP_COUNT_MAX, clamps + count)
         rms.append(residual_rms(v, rhs0))
-    return phase_of(v, scale), v, rms, clamps
+    return phase_of(v, scale, offset), v, rms, clamps
 
 
 def solve_frame(densities, config=None):
@@ -330,7 +331,7 @@
     clamps = 0
     for density in densities:
         result = solve_color(density, config.cycles(), config.nu1, config.nu2, config.nu3,
-                             config.scale)
+                             config.scale, offset=config.offset)
         clamps = min(CLAMP_COUNT_MAX, clamps + result[3])
         results.append(result)
     return results, clamps
@@ -475,6 +476,7 @@
     parser.add_argument("--nu2", type=int, default=1)
     parser.add_argument("--nu3", type=int, default=5)
     parser.add_argument("--scale", type=int, default=1024)
+    parser.add_argument("--offset", type=int, default=0, help="PHASE_OFFSET, 0 to 1023")
     parser.add_argument("--dump", type=pathlib.Path, help="write stream vectors to this folder")
     parser.add_argument("--trace", type=pathlib.Path,
                         help="write v after every step of V-cycle 1 of colour 0 to this folder")
@@ -486,9 +488,9 @@
     if len(names) != 3:
         parser.error("give --case once or three times")
     densities = [read_case(name) for name in names]
-    config = Config(args.nvc, args.nu1, args.nu2, args.nu3, args.scale)
+    config = Config(args.nvc, args.nu1, args.nu2, args.nu3, args.scale, args.offset)
     settings = (f"NVC {config.cycles()}, NU {config.nu1}/{config.nu2}/{config.nu3}, "
-                f"scale {config.scale}")
+                f"scale {config.scale}, offset {config.offset}")
 
     # per-step fields
     if args.trace:
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py	2026-12-23 22:52:49.076695992 +0000
+++ b/model/make_vectors.py	2026-12-23 22:56:59.638967222 +0000
@@ -21,11 +21,19 @@
     "sweeps_nvc1": (("dark", "seam", "ramp"), model.Config(nvc=1, nu1=0, nu2=2, nu3=1, scale=46341)),
     "night_nvc1": (("letterbox", "stars", "hot"), model.Config(nvc=1, nu1=15, nu2=0, nu3=15, scale=65535)),
     "corner_nvc16": (("corner", "zero", "zero"), model.Config(nvc=0, nu1=1, nu2=0, nu3=15)),
+    "offset1_nvc1": (("zero", "seam", "zero"), model.Config(nvc=1, offset=1)),
+    "offset512_nvc1": (("spot", "zero", "zero"), model.Config(nvc=1, offset=512)),
+    "offset1023_nvc1": (("ramp", "zero", "zero"), model.Config(nvc=1, offset=1023)),
 }
 
 
+# The offset is named only where it is set, so that the files of offset 0
+# keep the header they had before the field existed.
 def settings(config):
-    return f"NVC {config.cycles()}, NU {config.nu1}/{config.nu2}/{config.nu3}, scale {config.scale}"
+    text = f"NVC {config.cycles()}, NU {config.nu1}/{config.nu2}/{config.nu3}, scale {config.scale}"
+    if config.offset:
+        text += f", offset {config.offset}"
+    return text
 
 
 def build(name, cases, config, folder):
@@ -56,7 +64,7 @@
     for name in args.scenario or SCENARIOS:
         cases, config = SCENARIOS[name]
         clamps = build(name, cases, config, args.output)
-        print(f"{name:14s} {', '.join(cases):28s} {settings(config):34s} clamps {clamps:5d}")
+        print(f"{name:16s} {', '.join(cases):28s} {settings(config):46s} clamps {clamps:5d}")
     return 0
 
 
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 22:52:49.076695992 +0000
+++ b/model/test_model.py	2026-12-23 22:56:59.639200951 +0000
@@ -244,6 +244,22 @@
         ((int(x) * 0xFFFF) >> 12) % 1024 for x in v[0]]
 
 
+def test_phase_offset():
+    v = np.array([[0, -1, 4095, 4096, -4097, model.V_MAX, model.V_MIN]])
+    for offset in (1, 512, 1023):
+        assert [int(x) for x in model.phase_of(v, 1024, offset)[0]] == [
+            (int(p) + offset) % 1024 for p in model.phase_of(v, 1024)[0]]
+    assert (model.phase_of(v, 1024, 0) == model.phase_of(v, 1024)).all()
+    assert model.Config(offset=1023).ring_words()[3] == 1023
+    assert model.Config(offset=0x7FF).ring_words()[3] == 1023
+
+
+def test_unsolved_plane_takes_offset():
+    black = np.zeros((128, 128), dtype=np.int64)
+    phase = model.solve_color(black, 1, offset=700)[0]
+    assert (phase == 700).all()
+
+
 # ----------------------------------------------------------------------------
 # Streams and tile frames
 # ----------------------------------------------------------------------------
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/cps_top_tb.sv b/tb/cps_top_tb.sv
--- a/tb/cps_top_tb.sv	2026-12-23 22:52:49.089509218 +0000
+++ b/tb/cps_top_tb.sv	2026-12-23 22:58:18.867980378 +0000
@@ -15,7 +15,12 @@
   localparam int    SLOTS        = 16;
   localparam int    FRAMES       = 8;
   localparam int    SCENARIOS    = 4;
-  localparam string VECTORS      = "tb/vectors";
+  // The vectors' folder, tb/vectors unless +vectors= names a patched copy's
+  function automatic string vectors_folder();
+    string folder = "tb/vectors";
+    void'($value$plusargs("vectors=%s", folder));
+    return folder;
+  endfunction
   localparam int    SLOT_ZERO    = 0;
   localparam int    ERROR_LIMIT  = 20;
   localparam int    RESET_GRACE  = 6;
@@ -212,12 +217,12 @@
     string       ph_path;
     string       cfg_path;
 
-    den_path = $sformatf("%s/%s.den.hex", VECTORS, name);
-    ph_path  = $sformatf("%s/%s.ph.hex", VECTORS, name);
-    cfg_path = $sformatf("%s/%s.cfg.hex", VECTORS, name);
+    den_path = $sformatf("%s/%s.den.hex", vectors_folder(), name);
+    ph_path  = $sformatf("%s/%s.ph.hex", vectors_folder(), name);
+    cfg_path = $sformatf("%s/%s.cfg.hex", vectors_folder(), name);
     base     = slots_used;
     if (!file_exists(den_path) || !file_exists(ph_path) || !file_exists(cfg_path)) begin
-      report_error($sformatf("vectors of scenario %s missing under %s", name, VECTORS));
+      report_error($sformatf("vectors of scenario %s missing under %s", name, vectors_folder()));
       finish_run();
     end
 
@@ -368,6 +373,7 @@
   longint last_ph_cycle   [FRAMES][COLORS];
   realtime last_ph_time   [FRAMES];
   bit     held_valid      = 1'b0;
+  bit     hold_frame_end  = 1'b0;
   logic [39:0] held_data  = '0;
 
   function automatic void check_phase_beat(logic [39:0] data);
@@ -422,7 +428,9 @@
       held_valid = (ph_valid === 1'b1) && !ph_ready;
       held_data  = ph_data;
 
-      if (stall_left > 0) begin
+      if (hold_frame_end && snk_color == COLORS - 1 && snk_beat == BEATS - 1) begin
+        ph_ready <= 1'b0;
+      end else if (stall_left > 0) begin
         stall_left--;
         ph_ready <= 1'b0;
       end else if (random_percent(stall_percent)) begin
@@ -481,9 +489,11 @@
   // ==========================================================================
   longint cycle_limit = 1000000;
   longint hang_cycles = 400000;
+  longint test_start  = 0;
 
+  // The limits count from the start of the current test of the run
   always @(posedge clk) begin
-    if (cycle > cycle_limit) begin
+    if (cycle - test_start > cycle_limit) begin
       report_error($sformatf("watchdog: %0d cycles, %0d density and %0d phase beats",
                              cycle, den_beats, ph_beats));
       finish_run();
@@ -841,7 +851,8 @@
     ring_jitter  = 1'b1;
     ready_toggle = 1'b1;
     gap_every    = 3;
-    cfg = '{scenario_cfg[0][0] | 16'hffe0, scenario_cfg[0][1] | 16'hf000, scenario_cfg[0][2], 16'hffff};
+    cfg = '{scenario_cfg[0][0] | 16'hffe0, scenario_cfg[0][1] | 16'hf000, scenario_cfg[0][2],
+           scenario_cfg[0][3] | 16'hfc00};
     power_up(cfg);
 
     for (int delay = 0; delay < 10; delay++) begin
@@ -1038,10 +1049,285 @@
     wait_frames_done(4);
   endtask
 
+  // Whole frame of one offset scenario. The reserved bits of REG3 are written
+  // as given, and back-pressure is optional.
+  task automatic run_offset_frame(input string name, input logic [15:0] reserved,
+                                  input int stalls);
+    int base;
+    logic [15:0] cfg [4];
+    load_scenario(name, 0, base);
+    plan_frame(base, base, base + 1, base + 1, base + 2, base + 2);
+    cycle_limit   = 400000;
+    gap_percent   = stalls;
+    stall_percent = stalls;
+    for (int i = 0; i < 4; i++)
+      cfg[i] = scenario_cfg[0][i];
+    cfg[3] |= reserved;
+    power_up(cfg);
+    wait_frames_done(1);
+    wait_clk(300);
+    check_status(1, 0, 0, scenario_cfg[0][4]);
+  endtask
+
+  // Offset 512, then 1023 written while plane 0 of the first frame solves.
+  // Every phase of frame 0 must keep 512, and every phase of frame 1 must
+  // carry 1023, black planes included. REG4 must show the frame that first
+  // carries 1023, and a set of 517 written while the last beat of frame 1 is
+  // held back must apply to the black frame 2 alone.
+  task automatic run_offset_change();
+    int first;
+    int second;
+    logic [15:0] cfg_first [4];
+    logic [15:0] cfg_second [4];
+    logic [15:0] cfg_third [4];
+    logic [15:0] regs [6];
+    load_scenario("offset512_nvc1", 0, first);
+    load_scenario("offset1023_nvc1", 1, second);
+    plan_frame(first, first, first + 1, first + 1, first + 2, first + 2);
+    plan_frame(second, second, second + 1, second + 1, second + 2, second + 2);
+    plan_black_frame(offset_slot(10'd517));
+    cycle_limit = 450000;
+    for (int i = 0; i < 4; i++) begin
+      cfg_first[i]  = scenario_cfg[0][i];
+      cfg_second[i] = scenario_cfg[1][i];
+    end
+    power_up(cfg_first);
+
+    wait_loaded(0, 0);
+    wait_clk(200);
+    ring_configure(cfg_second);
+    ring_wait(24);
+    check_status(0, 1, 1, -1);
+    ring_read(regs);
+    if (regs[3] !== cfg_second[3])
+      report_error($sformatf("REG3 read back %h, written %h", regs[3], cfg_second[3]));
+    find_first_frame(1);
+
+    // the last status read sent the set again, so pending is not judged
+    wait_loaded(1, 0);
+    check_status(1, 1, -1, -1);
+
+    // third set while the last beat of frame 1 is held back
+    cfg_third = cfg_second;
+    cfg_third[3] = 16'hfc00 | 16'd517;
+    hold_frame_end = 1'b1;
+    wait_phase_beat(1, COLORS - 1, BEATS - 1);
+    ring_configure(cfg_third);
+    ring_wait(24);
+    if (snk_frame != 1 || snk_color != COLORS - 1 || snk_beat != BEATS - 1)
+      report_error("last beat of frame 1 was taken before the set was complete");
+    hold_frame_end = 1'b0;
+    wait_frames_done(3);
+  endtask
+
+  // Status is read every 64 ring_clk periods, because each read sends the set
+  // again. The first read with pending 0 gives the frame count F, and the
+  // set first applies to frame F + 1 after the core reset (frame F counted
+  // from 0 here).
+  task automatic find_first_frame(input int expected);
+    logic [15:0] status;
+    logic [15:0] clamp_word;
+    do begin
+      ring_wait(64);
+      ring_status(status, clamp_word);
+    end while (status[1] === 1'b1 && status[15:8] <= expected[7:0] && errors == 0);
+    $display("pending cleared at frame count %0d", status[15:8]);
+    if (status[1] !== 1'b0 || status[15:8] !== expected[7:0])
+      report_error($sformatf("pending %b at frame count %0d, so the new offset would first apply to frame %0d, planned in frame %0d",
+                             status[1], status[15:8], status[15:8], expected));
+  endtask
+
+  // Black planes whose every phase is the given offset
+  function automatic int offset_slot(logic [9:0] offset);
+    int slot;
+    slot = slots_used++;
+    for (int b = 0; b < BEATS; b++) begin
+      den_image[slot][b] = '0;
+      ph_image[slot][b]  = {4{offset}};
+    end
+    return slot;
+  endfunction
+
+  function automatic void plan_black_frame(int slot);
+    plan_frame(SLOT_ZERO, slot, SLOT_ZERO, slot, SLOT_ZERO, slot);
+  endfunction
+
+  // Offset 517 over core resets cut 0 to 9 ring_clk cycles after an update
+  // that changes only the offset, a ring reset in frame 3, and both resets
+  // after a write of offset 300. Every frame is black, so every phase equals
+  // the offset of its frame.
+  task automatic run_offset_reset();
+    int at517;
+    int at300;
+    logic [15:0] cfg [4];
+    logic [15:0] next [4];
+    at517 = offset_slot(10'd517);
+    at300 = offset_slot(10'd300);
+    for (int f = 0; f < 4; f++)
+      plan_black_frame(at517);
+    plan_black_frame(SLOT_ZERO);
+    cycle_limit = 300000;
+    cfg = cfg_nvc1;
+    cfg[3] = 16'hfc00 | 16'd517;
+    power_up(cfg);
+
+    // core resets while frame 2 streams, offset 300 and 517 in turn
+    for (int delay = 0; delay < 10; delay++) begin
+      wait_phase_beat(2, 0, random_range(1, 600));
+      next = cfg;
+      next[3] = 16'hfc00 | (delay % 2 == 0 ? 16'd300 : 16'd517);
+      ring_configure(next);
+      ring_wait(delay);
+      #(random_range(0, 99) * RING_HALF_NS / 50.0);
+      pulse_core_reset();
+      plan_ph[2] = '{3{delay % 2 == 0 ? at300 : at517}};
+    end
+
+    // ring reset: frame 3 keeps 517, frame 4 takes the default 0
+    wait_phase_beat(3, 0, random_range(1, BEATS - 1));
+    pulse_ring_reset();
+    wait_loaded(4, 0);
+
+    // both resets after offset 300, with no write after them
+    ring_configure(next);
+    wait_phase_beat(4, 0, random_range(1, BEATS - 1));
+    assert_at_random_phase();
+    restart_frame = snk_frame;
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    repeat (8) @(posedge clk);
+    release_ring_reset();
+    assert_at_random_phase();
+    rst_n = 1'b1;
+    wait_frames_done(5);
+  endtask
+
+  // A black frame at offset 1023 with the reserved bits of REG3 set, REG3
+  // read-back of every bit, then a ring reset. The default offset must reach
+  // the core with no update, because the ring sends its whole set after the
+  // reset, so the black frame after it carries phase 0.
+  task automatic run_offset_ring();
+    int high;
+    logic [15:0] cfg [4];
+    logic [15:0] patterns [$];
+    logic [15:0] regs [6];
+    logic [15:0] defaults [4] = '{16'h0010, 16'h0511, 16'h0400, 16'h0000};
+    load_scenario("offset1023_nvc1", 0, high);
+    plan_frame(high + 1, high + 1, high + 1, high + 1, high + 2, high + 2);
+    cycle_limit = 200000;
+    for (int i = 0; i < 4; i++)
+      cfg[i] = scenario_cfg[0][i];
+    cfg[3] |= 16'hfc00;
+    power_up(cfg);
+    wait_frames_done(1);
+
+    // walking one, walking zero, random words, all ones last
+    for (int i = 0; i < 16; i++) begin
+      patterns.push_back(16'h0001 << i);
+      patterns.push_back(~(16'h0001 << i));
+    end
+    repeat (4)
+      patterns.push_back(random_word() & 16'hffff);
+    patterns.push_back(16'hffff);
+    foreach (patterns[i]) begin
+      cfg[3] = patterns[i];
+      ring_configure(cfg);
+      ring_read(regs);
+      for (int r = 0; r < 4; r++)
+        if (regs[r] !== cfg[r])
+          report_error($sformatf("REG%0d read back %h, written %h", r, regs[r], cfg[r]));
+    end
+
+    // chain read without an update, so that it shows the reset values
+    pulse_ring_reset();
+    ring_wait(4);
+    ring_read(regs);
+    for (int i = 0; i < 4; i++)
+      if (regs[i] !== defaults[i])
+        report_error($sformatf("REG%0d reads %h after a ring reset, default %h", i, regs[i], defaults[i]));
+
+    ring_wait(24);
+    plan_frame(SLOT_ZERO, SLOT_ZERO, SLOT_ZERO, SLOT_ZERO, SLOT_ZERO, SLOT_ZERO);
+    wait_frames_done(2);
+  endtask
+
+  // ==========================================================================
+  // Tests in turn
+  // ==========================================================================
+  // A run may name several tests, separated by commas, so that the offset
+  // tests share the runs of release 1.0. Between two tests both resets are
+  // held while the source is off, and the bench's plan, stream positions,
+  // back-pressure settings and watchdog start again. The next test's
+  // power_up then programs the ring from its reset values.
+  task automatic restart_bench();
+    source_on = 1'b0;
+    assert_at_random_phase();
+    rst_n      = 1'b0;
+    ring_rst_n = 1'b0;
+    ring_en    = 1'b0;
+    ring_upd   = 1'b0;
+    ring_din   = '0;
+    restart_frame  = 0;
+    plan_frames    = 0;
+    slots_used     = 1;
+    gap_percent    = 0;
+    gap_every      = 0;
+    stall_percent  = 0;
+    stall_left     = 0;
+    ready_toggle   = 1'b0;
+    hold_frame_end = 1'b0;
+    ring_jitter    = 1'b0;
+    cycle_limit    = 1000000;
+    hang_cycles    = 400000;
+    repeat (4) @(posedge ring_clk);
+    wait_clk(RESET_GRACE + 2);
+    if (src_frame != 0 || snk_frame != 0 || den_valid !== 1'b0)
+      report_error("bench streams did not restart between tests");
+    test_start    = cycle;
+    last_progress = cycle;
+  endtask
+
+  function automatic void split_tests(string list, ref string tests [$]);
+    int start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_test(string name);
+    $display("test %s", name);
+    case (name)
+      "workload":      run_workload();
+      "flat":          run_flat();
+      "seams":         run_seams();
+      "zero_color":    run_zero_color();
+      "stalls":        run_stalls();
+      "ring":          run_ring();
+      "reset_core":    run_reset_core();
+      "reset_ring":    run_reset_ring();
+      "reset_both":    run_reset_both();
+      "sweeps":        run_sweeps();
+      "extremes":      run_extremes();
+      "nvc16":         run_nvc16();
+      "offset_1":      run_offset_frame("offset1_nvc1", 16'h0000, 0);
+      "offset_512":    run_offset_frame("offset512_nvc1", 16'hfc00, 10);
+      "offset_1023":   run_offset_frame("offset1023_nvc1", 16'h0000, 0);
+      "offset_change": run_offset_change();
+      "offset_ring":   run_offset_ring();
+      "offset_reset":  run_offset_reset();
+      default:         report_error($sformatf("unknown test %s", name));
+    endcase
+    wait_clk(20);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
+    string tests [$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ 32'h5;
@@ -1050,23 +1336,12 @@
     scan_ring_state ^= seed * 32'h0001_0001;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
-      "workload":   run_workload();
-      "flat":       run_flat();
-      "seams":      run_seams();
-      "zero_color": run_zero_color();
-      "stalls":     run_stalls();
-      "ring":       run_ring();
-      "reset_core": run_reset_core();
-      "reset_ring": run_reset_ring();
-      "reset_both": run_reset_both();
-      "sweeps":     run_sweeps();
-      "extremes":   run_extremes();
-      "nvc16":      run_nvc16();
-      default:      report_error($sformatf("unknown test %s", test_name));
-    endcase
-
-    wait_clk(20);
+    split_tests(test_name, tests);
+    foreach (tests[t]) begin
+      if (t > 0)
+        restart_bench();
+      run_test(tests[t]);
+    end
     finish_run();
   end
 
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/tb/vectors/README.rst b/tb/vectors/README.rst
--- a/tb/vectors/README.rst	2026-12-23 22:52:49.089509218 +0000
+++ b/tb/vectors/README.rst	2026-12-23 22:56:59.640168535 +0000
@@ -33,23 +33,34 @@
 The scenarios are short solves. Each one is a single frame of three colours, as
 shown in the following table.
 
-=================  ===============================  ===  ==========  =====  ======
-Scenario           Colours 0, 1, 2                  NVC  NU1/2/3     Scale  Clamps
-=================  ===============================  ===  ==========  =====  ======
-``flat_nvc1``      flat, flat, flat                 1    1/1/5       1024   0
-``seam_nvc1``      seam, asymmetric, random         1    1/1/5       1024   0
-``seam_nvc2``      seam, hot, dark                  2    1/1/5       1024   10
-``asym_nvc2``      asymmetric, ramp, seam           2    1/1/5       1024   0
-``zero_mid_nvc1``  seam, zero, asymmetric           1    1/1/5       1024   0
-``sweeps_nvc1``    dark, seam, ramp                 1    0/2/1       46341  0
-``night_nvc1``     letterbox, stars, hot            1    15/0/15     65535  6241
-``corner_nvc16``   corner, zero, zero               0    1/0/15      1024   65535
-=================  ===============================  ===  ==========  =====  ======
+===================  ===============================  ===  ==========  =====  ======  ======
+Scenario             Colours 0, 1, 2                  NVC  NU1/2/3     Scale  Offset  Clamps
+===================  ===============================  ===  ==========  =====  ======  ======
+``flat_nvc1``        flat, flat, flat                 1    1/1/5       1024   0       0
+``seam_nvc1``        seam, asymmetric, random         1    1/1/5       1024   0       0
+``seam_nvc2``        seam, hot, dark                  2    1/1/5       1024   0       10
+``asym_nvc2``        asymmetric, ramp, seam           2    1/1/5       1024   0       0
+``zero_mid_nvc1``    seam, zero, asymmetric           1    1/1/5       1024   0       0
+``sweeps_nvc1``      dark, seam, ramp                 1    0/2/1       46341  0       0
+``night_nvc1``       letterbox, stars, hot            1    15/0/15     65535  0       6241
+``corner_nvc16``     corner, zero, zero               0    1/0/15      1024   0       65535
+``offset1_nvc1``     zero, seam, zero                 1    1/1/5       1024   1       0
+``offset512_nvc1``   spot, zero, zero                 1    1/1/5       1024   512     0
+``offset1023_nvc1``  ramp, zero, zero                 1    1/1/5       1024   1023    0
+===================  ===============================  ===  ==========  =====  ======  ======
 
 The flat case is a uniform 3000, so every phase of ``flat_nvc1`` is 0. The zero
 colour of ``zero_mid_nvc1`` is black, so it runs no V-cycle and every phase of
 it is 0 as well.
 
+The three offset scenarios write PHASE_OFFSET in REG3. Their black planes are
+not solved, so every phase of them equals the offset. Their solved planes cover
+every code from 0 to 1023 before the offset is added, so each of them wraps
+past 1023. The seam plane of ``offset1_nvc1`` is the seam plane of
+``seam_nvc1`` with 1 added to each phase. The scenarios of offset 0 name no
+offset in their header, which is therefore the same as before the field
+existed.
+
 The restricted residual saturates on ``rs_data`` in three cases. The hot case
 (colour 1 of ``seam_nvc2``) saturates it in 13 cells of each V-cycle, and its
 coarse right-hand side clamps 10 times in the second, which gives the
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/designs/cps_top.json b/designs/cps_top.json
--- a/designs/cps_top.json	2026-12-23 22:52:49.065544742 +0000
+++ b/designs/cps_top.json	2026-12-23 22:58:24.008337127 +0000
@@ -72,15 +72,15 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=flat",
+      "+test=flat,offset_ring",
       "+test=seams",
-      "+test=zero_color",
+      "+test=zero_color,offset_change",
       "+test=stalls +seed=2",
       "+test=ring",
-      "+test=reset_core +seed=3",
-      "+test=reset_ring +seed=4",
-      "+test=reset_both +seed=5",
-      "+test=sweeps",
+      "+test=reset_core,offset_512 +seed=3",
+      "+test=reset_ring,offset_1023 +seed=4",
+      "+test=reset_both,offset_1 +seed=5",
+      "+test=sweeps,offset_reset",
       "+test=extremes +seed=6",
       "+test=nvc16"
     ]
