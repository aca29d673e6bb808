// ============================================================================
// ring_defaults_tb.sv : frames solved with the configuration's reset defaults
// ============================================================================
// No frame of the other benches runs on the defaults: each writes a set
// before its first frame. Here frame 1 follows the release of both resets
// with no write, frame 2 runs a written set that differs from the defaults
// in every field, and frame 3 follows a ring reset alone. Every phase beat of
// the three frames is compared with the reference model's, and the reads
// after frames 1 and 3 must show the defaults in REG0 to REG3 and
// configuration pending 0 in two reads back to back, since a read changes no
// field and so sends nothing (interface, sections 4.2 to 4.4 and 5).

module ring_defaults_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string CHECK        = "RING-DEFAULTS";
  localparam string CASE_FILE    = "tests/cases/seam.txt";
  localparam string VECTORS      = "build/ring_checks/vectors";
  localparam int    HOLD_FOREVER = 1000000000;
  localparam int    FRAMES       = 3;

  `include "ring_host.svh"

  // The defaults that either reset puts in REG0 to REG3
  localparam logic [15:0] DEFAULTS [4] = '{16'h0010, 16'h0511, 16'h0400, 16'h0000};

  // ==========================================================================
  // Reference frames
  // ==========================================================================
  // Scenario 0 is the defaults, scenario 1 the written set. Each file holds
  // colours 0, 1 and 2 of one frame; the configuration file holds REG0 to
  // REG3 and the CLAMP_COUNT of the frame after a core reset.
  localparam int LINES = COLORS * BEATS;

  logic [47:0] den_file [2][LINES];
  logic [39:0] ph_file  [2][LINES];
  logic [15:0] cfg_file [2][5];
  int          frame_scenario [FRAMES + 1] = '{0, 0, 1, 0};

  logic [47:0] den [LINES];
  logic [39:0] ph  [LINES];
  logic [15:0] cfg [5];

  task automatic load_scenario(input int index, input string name);
    den = '{default: 'x};
    ph  = '{default: 'x};
    cfg = '{default: 'x};
    $readmemh({VECTORS, "/", name, ".den.hex"}, den);
    $readmemh({VECTORS, "/", name, ".ph.hex"}, ph);
    $readmemh({VECTORS, "/", name, ".cfg.hex"}, cfg);
    if ($isunknown(den[LINES - 1]) || $isunknown(ph[LINES - 1]) || $isunknown(cfg[4])) begin
      report_error($sformatf("reference frame %s missing or short in %s", name, VECTORS));
      finish_check("no reference frame");
    end
    den_file[index] = den;
    ph_file[index]  = ph;
    cfg_file[index] = cfg;
    // The source sends the case file in colour 0 and black planes after it,
    // which must be the density that the reference solved.
    for (int line = 0; line < LINES; line++)
      if (den[line] !== (line < BEATS ? case_beats[line] : 48'd0)) begin
        report_error($sformatf("reference frame %s: density beat %0d is %h, the source sends %h",
                               name, line, den[line], line < BEATS ? case_beats[line] : 48'd0));
        finish_check("reference frame of another density");
      end
  endtask

  // ==========================================================================
  // Phase comparison
  // ==========================================================================
  // Counts beats as the receiver of ring_host.svh does, and compares each
  // beat of frames 1 to 3 with its scenario's reference.
  int          cmp_frame   = 1;
  int          cmp_line    = 0;
  bit          cmp_offered = 1'b0;
  logic [39:0] cmp_seen    = '0;
  int          beats_compared [FRAMES + 1];
  int          beats_wrong    [FRAMES + 1];

  always @(negedge clk) begin
    if (!rst_n) begin
      cmp_frame   = 1;
      cmp_line    = 0;
      cmp_offered = 1'b0;
    end else begin
      if (cmp_offered && cmp_frame <= FRAMES) begin
        beats_compared[cmp_frame]++;
        if (cmp_seen !== ph_file[frame_scenario[cmp_frame]][cmp_line]) begin
          beats_wrong[cmp_frame]++;
          report_error($sformatf("frame %0d colour %0d beat %0d: phase %h, reference %h",
                                 cmp_frame, cmp_line / BEATS, cmp_line % BEATS, cmp_seen,
                                 ph_file[frame_scenario[cmp_frame]][cmp_line]));
        end
        cmp_line++;
        if (cmp_line == LINES) begin
          cmp_line = 0;
          cmp_frame++;
        end
      end
      cmp_offered = ph_valid === 1'b1 && ph_ready;
      cmp_seen    = ph_data;
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================
  // Two reads back to back: REG0 to REG3 must read the expected set in both,
  // and the status must show busy 0, the frame count, pending as given and
  // CLAMP_COUNT in both.
  task automatic read_twice(input string state, input logic [15:0] expected [4], input int frames,
                            input bit pending, input logic [15:0] clamps);
    ring_words_t words;
    longint      taken_edge;
    realtime     update_time;
    for (int read = 1; read <= 2; read++) begin
      ring_read(0, words, taken_edge, update_time);
      $display("%s, read %0d: REG0 to REG3 %h %h %h %h, status %h, CLAMP_COUNT %0d", state, read,
               words[0], words[1], words[2], words[3], words[4], words[5]);
      for (int i = 0; i < 4; i++)
        if (words[i] !== expected[i])
          report_error($sformatf("%s, read %0d: REG%0d reads %h, expected %h", state, read, i,
                                 words[i], expected[i]));
      if (status_busy(words[4]) !== 1'b0 || status_frames(words[4]) != frames
          || status_pending(words[4]) !== pending || words[5] !== clamps)
        report_error($sformatf("%s, read %0d: status %h and CLAMP_COUNT %0d, expected busy 0, frame count %0d, pending %0d and CLAMP_COUNT %0d",
                               state, read, words[4], words[5], frames, pending, clamps));
    end
  endtask

  function automatic logic [15:0] clamp_sum(input int frames);
    int sum = 0;
    for (int frame = 1; frame <= frames; frame++)
      sum += cfg_file[frame_scenario[frame]][4];
    return sum > 65535 ? 16'hffff : 16'(sum);
  endfunction

  task automatic wait_frame(input int frame);
    while (frames_done < frame)
      @(negedge clk);
    repeat (40) @(posedge ring_clk);
    $display("frame %0d: %0d beats compared, %0d wrong", frame, beats_compared[frame],
             beats_wrong[frame]);
    if (beats_compared[frame] != LINES)
      report_error($sformatf("frame %0d: %0d beats compared, expected %0d", frame,
                             beats_compared[frame], LINES));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic [15:0] written [4];
    ring_words_t words;
    longint      update_edge;

    load_case(CASE_FILE);
    load_scenario(0, "defaults_seam");
    load_scenario(1, "written_seam");
    for (int i = 0; i < 4; i++) begin
      written[i] = cfg_file[1][i];
      if (cfg_file[0][i] !== DEFAULTS[i])
        report_error($sformatf("reference defaults_seam has REG%0d %h, default %h", i,
                               cfg_file[0][i], DEFAULTS[i]));
      if (written[i] === DEFAULTS[i])
        report_error($sformatf("reference written_seam keeps REG%0d at its default", i));
    end
    for (int frame = 1; frame <= FRAMES; frame++)
      case_colour[frame][0] = 1'b1;
    boundary_hold[2]        = HOLD_FOREVER;
    boundary_hold[3]        = HOLD_FOREVER;
    boundary_hold[FRAMES+1] = HOLD_FOREVER;
    cycle_limit             = 3000000;

    // Both resets low from time zero; the ring leaves reset first, and
    // nothing is written before frame 1
    repeat (4) @(posedge ring_clk);
    repeat (8) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    source_on = 1'b1;
    #(0.3);
    rst_n = 1'b1;

    wait_frame(1);
    read_twice("after frame 1, on the defaults", DEFAULTS, 1, 1'b0, clamp_sum(1));

    // A set other than the defaults in every field, for frame 2
    words = configuration(0, 0, 0, 0);
    for (int i = 0; i < 4; i++)
      words[i] = written[i];
    ring_write(words, update_edge);
    repeat (40) @(posedge ring_clk);
    boundary_hold[2] = 0;
    wait_frame(2);
    read_twice("after frame 2, on the written set", written, 2, 1'b0, clamp_sum(2));

    // A ring reset alone while the core is idle, and no access before frame 3
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    boundary_hold[3] = 0;
    wait_frame(3);
    read_twice("after frame 3, on the defaults after a ring reset", DEFAULTS, 3, 1'b0, clamp_sum(3));

    finish_check($sformatf("%0d frames, %0d phase beats compared, %0d wrong",
                           FRAMES, beats_compared[1] + beats_compared[2] + beats_compared[3],
                           beats_wrong[1] + beats_wrong[2] + beats_wrong[3]));
  end

endmodule
