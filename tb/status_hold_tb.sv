// ============================================================================
// status_hold_tb.sv : status crossing under core resets
// ============================================================================

module status_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int  STATUS_W      = 26;
  localparam int  TRIALS        = 400;
  localparam int  ERROR_LIMIT   = 20;
  localparam real CLK_HALF_NS   = 0.5;
  localparam real RING_HALF_NS  = 2.5;
  localparam real RESET_NS      = 23.0;
  localparam real SAMPLE_NS     = 0.05;
  localparam int  STEP_GRID_PS  = 25;
  localparam real RESET_BASE_NS = 0.013;
  localparam int  WAIT_CYCLES   = 2000;

  // Every clk edge lies on a 25 ps grid, every ring_clk edge 20 ps past it
  // and 130 ps or more from a clk edge, and every reset edge 13 ps past it,
  // so no two of them meet. The probes are read 50 ps after an edge of their
  // own clock, when the other clock's registers are quiet.
  localparam real RING_START_NS = 1.87;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        den_valid  = 1'b0;
  wire         den_ready;
  logic [47:0] den_data   = '0;
  wire         ph_valid;
  logic        ph_ready   = 1'b1;
  wire  [39:0] ph_data;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_en    = 1'b0;
  logic        ring_upd   = 1'b0;
  logic [15:0] ring_din   = '0;
  wire  [15:0] ring_dout;
  logic        scan_en    = 1'b0;
  logic [20:0] scan_in    = '0;
  wire  [20:0] scan_out;

  cps_top dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_START_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Crossing probes
  // ==========================================================================
  // The source end gives its request and held word on clk, the ring end its
  // two request synchronizer stages, ack and captured word on ring_clk. A
  // capture is an edge at which ack rises, since only a capture raises it.
  logic                source_req;
  logic [STATUS_W-1:0] source_hold;
  logic [1:0]          ring_req_sync;
  logic                ring_ack;
  logic [STATUS_W-1:0] ring_word;

`ifdef NETLIST
  `include "status_hold_probes.svh"
`else
  assign source_req    = dut.u_ring.u_status_send.req;
  assign source_hold   = dut.u_ring.u_status_send.hold;
  assign ring_req_sync = dut.u_ring.u_status_receive.u_req_sync.stage;
  assign ring_ack      = dut.u_ring.u_status_receive.ack;
  assign ring_word     = dut.u_ring.u_status_receive.data;
`endif

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int    errors      = 0;
  string first_error = "";
  int    trial       = -1;
  int    wrong_capture_trials = 0;
  int    hold_change_trials   = 0;
  int    faulty_trials        = 0;
  bit    trial_wrong_capture  = 1'b0;
  bit    trial_hold_change    = 1'b0;

  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t, reset %0d: %s", $realtime, trial, message);
  endfunction

  // ==========================================================================
  // Source end
  // ==========================================================================
  bit                  judging       = 1'b0;
  logic                req_before    = 1'b0;
  logic [STATUS_W-1:0] hold_before   = '0;
  logic [STATUS_W-1:0] sent_word     = '0;
  bit                  sent_known    = 1'b0;
  realtime             req_rise_time = 0;
  int                  requests      = 0;

  always @(posedge clk) begin
    #(SAMPLE_NS);
    if (judging) begin
      if (source_hold !== hold_before && (req_before !== 1'b0 || ring_req_sync !== 2'b00)) begin
        report_error($sformatf("hold changed from %h to %h while a request was in flight (req %b, ring sync %b)",
                               hold_before, source_hold, req_before, ring_req_sync));
        trial_hold_change = 1'b1;
      end
      if (source_req === 1'b1 && req_before === 1'b0) begin
        sent_word     = source_hold;
        sent_known    = !$isunknown(source_hold);
        req_rise_time = $realtime - SAMPLE_NS;
        requests++;
      end
    end
    req_before  = source_req;
    hold_before = source_hold;
  end

  // ==========================================================================
  // Ring end
  // ==========================================================================
  logic ack_before = 1'b0;
  int   captures   = 0;
  int   captures_since_reset = 0;

  always @(posedge ring_clk) begin
    #(SAMPLE_NS);
    if (judging && ring_ack === 1'b1 && ack_before === 1'b0) begin
      captures++;
      captures_since_reset++;
      if (!sent_known) begin
        report_error($sformatf("captured %h with no request seen", ring_word));
        trial_wrong_capture = 1'b1;
      end else if (ring_word !== sent_word) begin
        report_error($sformatf("captured %h, sent %h with the request at %0t", ring_word, sent_word,
                               req_rise_time));
        trial_wrong_capture = 1'b1;
      end
    end
    ack_before = ring_ack;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  longint cycle         = 0;
  longint progress      = 0;
  string  waiting_for   = "reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - progress > WAIT_CYCLES) begin
      report_error($sformatf("no %s after %0d cycles", waiting_for, WAIT_CYCLES));
      finish_run();
    end
  end

  function automatic void mark_progress(string next);
    progress    = cycle;
    waiting_for = next;
  endfunction

  // One density beat opens a frame, so busy is set in every status word
  // after it until the next reset.
  task automatic open_frame();
    mark_progress("density beat taken");
    @(negedge clk);
    den_valid = 1'b1;
    den_data  = 48'h123_456_789_abc;
    do
      @(negedge clk);
    while (den_ready !== 1'b1);
    @(negedge clk);
    den_valid = 1'b0;
  endtask

  // Returns at the clk edge that raises a request with busy in its word
  task automatic wait_busy_request();
    mark_progress("status request with busy set");
    do
      @(posedge source_req);
    while (source_hold[0] !== 1'b1);
  endtask

  task automatic finish_run();
    $display("%0d resets, %0d requests, %0d captures judged", trial + 1, requests, captures);
    $display("wrong word captured after %0d of %0d resets, hold changed under a request after %0d, either after %0d",
             wrong_capture_trials, trial + 1, hold_change_trials, faulty_trials);
    if (errors == 0) begin
      $display("STATUS-HOLD PASS");
    end else begin
      $display("first error: %s", first_error);
      $display("STATUS-HOLD FAIL");
      $error("%s", first_error);
    end
    $finish;
  endtask

  function automatic void close_trial();
    if (trial_wrong_capture)
      wrong_capture_trials++;
    if (trial_hold_change)
      hold_change_trials++;
    if (trial_wrong_capture || trial_hold_change)
      faulty_trials++;
    trial_wrong_capture = 1'b0;
    trial_hold_change   = 1'b0;
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int      trials;
    realtime first;
    realtime period;
    int      step_ps;

    trials = TRIALS;
    void'($value$plusargs("trials=%d", trials));

    // Power-up, with the ring out of reset first to send its defaults
    repeat (4) @(posedge ring_clk);
    repeat (8) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(RESET_BASE_NS);
    rst_n = 1'b1;
    judging = 1'b1;

    // The starts cover one transfer, from a request to the next
    open_frame();
    wait_busy_request();
    first = $realtime;
    wait_busy_request();
    period = $realtime - first;
    step_ps = (int'(period * 1000.0) + trials * STEP_GRID_PS - 1) / (trials * STEP_GRID_PS) * STEP_GRID_PS;
    $display("transfer %0.3f ns from request to request, %0d resets of %0.1f ns, starts %0d ps apart",
             period, trials, RESET_NS, step_ps);

    for (int i = 0; i < trials; i++) begin
      if (i > 0)
        open_frame();
      wait_busy_request();
      #(RESET_BASE_NS + i * step_ps / 1000.0);
      if (i > 0 && captures_since_reset == 0)
        report_error("no capture since the last reset");
      close_trial();
      trial = i;
      captures_since_reset = 0;
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
    end

    // The crossing must run again after the last reset
    mark_progress("status request after the last reset");
    @(posedge source_req);
    repeat (20) @(posedge ring_clk);
    if (captures_since_reset == 0)
      report_error("no capture after the last reset");
    close_trial();
    finish_run();
  end

endmodule
