// ============================================================================
// ring_reset_status_tb.sv : core status read just after a ring reset
// ============================================================================

module ring_reset_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string CHECK       = "RING-RESET-STATUS";
  localparam string CASE_FILE   = "tests/cases/stars.txt";
  localparam int    PHASES      = 6;
  localparam int    READS       = 3;
  localparam int    HOLD_FOREVER = 1000000000;

  `include "ring_host.svh"

  // The defaults that a ring reset puts in REG0 to REG3
  localparam logic [15:0] DEFAULTS [4] = '{16'h0010, 16'h0511, 16'h0400, 16'h0000};

  // ==========================================================================
  // Ring reset
  // ==========================================================================
  // ring_rst_n falls at a random point and rises a random 0.05 to 4.9 ns
  // after its minimum length of 3 ring_clk and 3 clk edges. The third ring
  // edge from the release, counting the first edge after it, is the first
  // that takes an update.
  realtime release_lead;

  task automatic pulse_ring_reset(output longint first_edge);
    #(random_range(5, 495) / 100.0);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge clk);
    #(random_range(5, 490) / 100.0);
    if (ring_rise_time + 2.0 * RING_HALF_NS - $realtime < 0.1)
      #(0.2);
    ring_rst_n   = 1'b1;
    release_lead = ring_rise_time + 2.0 * RING_HALF_NS - $realtime;
    first_edge   = ring_edges + 3;
  endtask

  // ==========================================================================
  // Reads after each reset
  // ==========================================================================
  // The first read's update comes at the first edge that takes one, or a few
  // edges later, and two more reads follow back to back. busy, the frame
  // count and CLAMP_COUNT must equal the reference read before the reset.
  // Configuration pending is not judged, because the ring sends its
  // defaults again after the reset.
  logic [15:0] reference_status;
  logic [15:0] reference_clamps;
  int          resets      = 0;
  int          reads       = 0;
  int          wrong_reads = 0;
  int          wrong_first = 0;

  task automatic read_status(output logic [15:0] status, output logic [15:0] clamps);
    ring_words_t words;
    longint      taken_edge;
    realtime     update_time;
    ring_read(0, words, taken_edge, update_time);
    status = words[4];
    clamps = words[5];
  endtask

  task automatic take_reference(input string state, input bit busy);
    repeat (40) @(posedge ring_clk);
    read_status(reference_status, reference_clamps);
    $display("%s: status %h, CLAMP_COUNT %0d before the ring resets", state, reference_status,
             reference_clamps);
    if (status_busy(reference_status) !== busy || status_frames(reference_status) != 2)
      report_error($sformatf("%s: status %h, expected busy %0d and frame count 2", state, reference_status, busy));
    if (reference_clamps === 16'd0 || $isunknown(reference_clamps))
      report_error($sformatf("%s: CLAMP_COUNT %h, so the planes did not clamp", state, reference_clamps));
  endtask

  task automatic reset_and_read(input string state, input int delay);
    longint      first_edge;
    ring_words_t words;
    longint      taken_edge;
    realtime     update_time;
    bit          wrong;

    pulse_ring_reset(first_edge);
    resets++;
    for (int read = 0; read < READS; read++) begin
      ring_read(read == 0 ? first_edge + delay : 0, words, taken_edge, update_time);
      reads++;
      wrong = status_busy(words[4]) !== status_busy(reference_status)
              || words[4][15:8] !== reference_status[15:8] || words[5] !== reference_clamps;
      if (read == 0)
        for (int i = 0; i < 4; i++)
          if (words[i] !== DEFAULTS[i])
            report_error($sformatf("%s: REG%0d reads %h in the first access after the ring reset, default %h",
                                   state, i, words[i], DEFAULTS[i]));
      $display("%s: release %0.2f ns before a ring edge, update %0d edges after the first that takes one: status %h, CLAMP_COUNT %0d%s",
               state, release_lead, taken_edge - first_edge, words[4], words[5], wrong ? ", wrong" : "");
      if (wrong) begin
        wrong_reads++;
        wrong_first += read == 0;
        report_error($sformatf("%s: status %h and CLAMP_COUNT %0d %0d edges after the first update edge, %h and %0d before the reset",
                               state, words[4], words[5], taken_edge - first_edge, reference_status,
                               reference_clamps));
      end
    end
  endtask

  // Each state takes two resets at each of several ring phases, the first
  // read at the first update edge and then 1 to 6 edges later
  task automatic reset_sweep(input string state);
    for (int phase = 0; phase < PHASES; phase++) begin
      set_ring_phase(0.05 + 0.15 * phase);
      reset_and_read(state, 0);
      repeat (random_range(8, 30)) @(posedge ring_clk);
      reset_and_read(state, 1 + phase);
      repeat (random_range(8, 30)) @(posedge ring_clk);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Frames 1 and 2 carry the stars case in colour 0, which clamps at level 3
  // with NU1 = 1. The source then holds frame 3, which is black, for the
  // idle state, and stops inside its plane 0 for the running state.
  initial begin
    logic [15:0] status;
    logic [15:0] clamps;

    load_case(CASE_FILE);
    case_colour[1][0] = 1'b1;
    case_colour[2][0] = 1'b1;
    boundary_hold[3]  = HOLD_FOREVER;
    boundary_hold[4]  = HOLD_FOREVER;
    cycle_limit       = 400000;

    power_up(configuration(1, 16'h0001, 1024, 0));
    while (frames_done < 2)
      @(negedge clk);

    take_reference("idle", 1'b0);
    reset_sweep("idle");

    boundary_hold[3] = 0;
    while (src_beat < 1000)
      @(negedge clk);
    source_pause = 1'b1;
    take_reference("running", 1'b1);
    reset_sweep("running");

    // frame 3 then completes, with no further clamps
    source_pause = 1'b0;
    while (frames_done < 3)
      @(negedge clk);
    repeat (40) @(posedge ring_clk);
    read_status(status, clamps);
    $display("after frame 3: status %h, CLAMP_COUNT %0d", status, clamps);
    if (status_busy(status) !== 1'b0 || status_frames(status) != 3 || clamps !== reference_clamps)
      report_error($sformatf("after frame 3: status %h and CLAMP_COUNT %0d", status, clamps));

    finish_check($sformatf("%0d ring resets, %0d reads, %0d wrong (%0d of them the first after a reset)",
                           resets, reads, wrong_reads, wrong_first));
  end

endmodule
