// ============================================================================
// ring_pending_tb.sv : configuration pending read just after a write
// ============================================================================

module ring_pending_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string CHECK        = "RING-PENDING";
  localparam int    TRIALS_MAX   = 200;
  localparam int    WINDOW_FIRST = 8;
  localparam int    WINDOW_LAST  = 11;

  `include "ring_host.svh"

  // ==========================================================================
  // Trials
  // ==========================================================================
  // One trial a frame: a set written while frame n runs applies from frame
  // n + 1, so it stays pending for the rest of frame n. Every set carries its
  // own PHASE_OFFSET, which the black frames show.
  int          trials = 48;
  int          trial_offset [TRIALS_MAX + 1];
  int          trial_delay  [TRIALS_MAX];
  real         trial_phase  [TRIALS_MAX];
  realtime     trial_read   [TRIALS_MAX];
  logic [15:0] trial_status [TRIALS_MAX];

  function automatic int set_offset(int set);
    return (1 + 37 * set) % 1024;
  endfunction

  // Half of the reads fall 8 to 11 periods after the write's update, the
  // rest anywhere from 2 to 20.
  function automatic int read_delay(int trial);
    if (trial % 2 == 0)
      return WINDOW_FIRST + (trial / 2) % (WINDOW_LAST - WINDOW_FIRST + 1);
    return 2 + (7 * (trial / 2)) % 19;
  endfunction

  task automatic run_trial(input int trial);
    int          frame = trial + 1;
    ring_words_t words;
    longint      update_edge;
    longint      read_edge;

    while (frames_begun < frame)
      @(negedge clk);
    repeat (random_range(300, 6000))
      @(negedge clk);

    // Ring edges 0.05 to 0.95 ns after a clk edge, in steps of 0.1 ns
    trial_phase[trial] = 0.05 + 0.1 * ((3 * trial) % 10);
    set_ring_phase(trial_phase[trial]);
    repeat (random_range(0, 7))
      @(posedge ring_clk);

    trial_delay[trial] = read_delay(trial);
    ring_write(configuration(1, 16'h0000, 1024, trial_offset[trial + 1]), update_edge);
    ring_read(update_edge + trial_delay[trial], words, read_edge, trial_read[trial]);
    trial_status[trial] = words[4];
    if (read_edge != update_edge + trial_delay[trial])
      report_error($sformatf("trial %0d: read update at edge %0d, planned %0d",
                             trial, read_edge, update_edge + trial_delay[trial]));
    if (words[3] !== 16'(trial_offset[trial + 1]) || words[0] !== 16'd1)
      report_error($sformatf("trial %0d: REG3 and REG0 read back %h %h", trial, words[3], words[0]));
    $display("trial %0d: frame %0d, ring phase %0.2f ns, read %0d periods after the write, status %h",
             trial, frame, trial_phase[trial], trial_delay[trial], words[4]);
  endtask

  // ==========================================================================
  // Judgement
  // ==========================================================================
  // A set written in frame n must first show in frame n + 1, and every read
  // whose update comes before that frame's first density beat must show it
  // pending. The frame count and busy of the read are checked as well.
  int reads_zero   = 0;
  int window_reads = 0;
  int window_zero  = 0;

  task automatic judge_trial(input int trial);
    int   frame   = trial + 1;
    int   carrier = -1;
    logic [15:0] status = trial_status[trial];
    bit   window  = trial_delay[trial] >= WINDOW_FIRST && trial_delay[trial] <= WINDOW_LAST;

    for (int n = frame; n <= frames_done && carrier < 0; n++)
      if (frame_offset[n] == trial_offset[trial + 1])
        carrier = n;
    if (carrier != frame + 1)
      report_error($sformatf("trial %0d: set written in frame %0d first carried by frame %0d",
                             trial, frame, carrier));

    window_reads += window;
    if (carrier > 0 && trial_read[trial] < first_beat_time[carrier] && status_pending(status) !== 1'b1) begin
      reads_zero++;
      window_zero += window;
      report_error($sformatf("trial %0d: pending %b %0d ring periods after the write, before frame %0d began",
                             trial, status_pending(status), trial_delay[trial], carrier));
    end
    if (status_frames(status) != frame - 1 || status_busy(status) !== 1'b1)
      report_error($sformatf("trial %0d: status %h in frame %0d, expected frame count %0d and busy",
                             trial, status, frame, frame - 1));
  endtask

`ifdef LATE_STATUS_SYNC
  // ==========================================================================
  // Late synchronizers
  // ==========================================================================
  // Both synchronizers of the status crossing take a third edge, as after a
  // metastable first sample, so that a status word arrives as late as it can.
  logic status_req_late = 1'b0;
  logic status_ack_late = 1'b0;

  always @(posedge ring_clk)
    status_req_late <= dut.u_ring.status_req;

  always @(posedge clk)
    status_ack_late <= dut.u_ring.status_ack;

  initial begin
    force dut.u_ring.u_status_receive.req_async = status_req_late;
    force dut.u_ring.u_status_send.ack_async = status_ack_late;
  end
`endif

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("trials=%d", trials));
    if (trials < 1 || trials > TRIALS_MAX) begin
      report_error($sformatf("trials %0d out of range", trials));
      finish_check("no trial run");
    end
    for (int set = 0; set <= trials; set++)
      trial_offset[set] = set_offset(set);
    cycle_limit = 40000 * (trials + 3);

    power_up(configuration(1, 16'h0000, 1024, trial_offset[0]));
    for (int trial = 0; trial < trials; trial++)
      run_trial(trial);
    while (frames_done < trials + 1)
      @(negedge clk);

    if (frame_offset[1] != trial_offset[0])
      report_error($sformatf("frame 1 carried offset %0d, written %0d", frame_offset[1], trial_offset[0]));
    for (int trial = 0; trial < trials; trial++)
      judge_trial(trial);
    finish_check($sformatf("%0d reads 2 to 20 ring periods after a write, %0d of them 8 to 11; pending 0 in %0d (%0d of them 8 to 11)",
                           trials, window_reads, reads_zero, window_zero));
  end

endmodule
