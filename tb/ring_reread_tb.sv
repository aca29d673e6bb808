// ============================================================================
// ring_reread_tb.sv : status reads and the host's rule for a set
// ============================================================================

module ring_reread_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam string CHECK      = "RING-REREAD";
  localparam int    SETS_MAX   = 100;
  localparam int    HOLD_FIRST = 1000;
  localparam int    HOLD_LAST  = 2500;
  localparam int    GAP_MAX    = 6;
  localparam int    READ_SPAN  = 40;
  localparam int    GIVE_UP    = 3;

  `include "ring_host.svh"

  // ==========================================================================
  // Sets
  // ==========================================================================
  // Odd sets are written while a frame runs, and the source does not wait at
  // the boundary after that frame. Even sets are written while the source
  // holds the first beat of a frame back, and set 0 is the power-up set.
  // Every set carries its own PHASE_OFFSET, which the black frames show.
  int      sets = 24;
  bit      set_at_boundary [SETS_MAX + 1];
  bit      set_late        [SETS_MAX + 1];
  int      set_offset      [SETS_MAX + 1];
  int      set_frame       [SETS_MAX + 1];
  longint  set_update      [SETS_MAX + 1];
  int      set_rule        [SETS_MAX + 1];
  int      set_reads       [SETS_MAX + 1];

  function automatic int offset_of(int set);
    return (5 + 83 * set) % 1024;
  endfunction

  function automatic ring_words_t set_words(int set);
    return configuration(1, 16'h0000, 1024, set_offset[set]);
  endfunction

  // ==========================================================================
  // Host reads and the rule
  // ==========================================================================
  // After a write the host reads until a read shows pending 0 with frame
  // count C. The last read before it showed pending 1 with count F. C = F
  // names frame F + 1 and C = F + 1 names frame F + 2; anything else leaves
  // the set undecided. Reads after that, up to the next write, must show
  // pending 0.
  bit     set_open       = 1'b1;
  int     open_set       = 0;
  bit     seen_pending   = 1'b0;
  int     pending_frames = 0;
  bit     applied        = 1'b0;
  int     reads          = 0;
  int     applied_reads  = 0;
  int     raised_reads   = 0;
  int     running_reads  = 0;
  int     frames_at_read = 0;

  function automatic bit core_waits();
    return frames_done >= 1 && frames_begun == frames_done && source_on;
  endfunction

  task automatic host_read();
    ring_words_t words;
    longint      taken_edge;
    realtime     update_time;
    logic [15:0] status;
    int          step;

    frames_at_read = frames_done;
    ring_read(0, words, taken_edge, update_time);
    status = words[4];
    reads++;
    if (words[3] !== 16'(set_offset[open_set]) || words[0] !== 16'd1)
      report_error($sformatf("REG3 and REG0 read back %h %h after set %0d", words[3], words[0], open_set));
    if ($isunknown(status))
      report_error($sformatf("status %h", status));

    if (set_open) begin
      set_reads[open_set]++;
      if (status_pending(status) === 1'b1) begin
        seen_pending   = 1'b1;
        pending_frames = status_frames(status);
      end else begin
        step = (status_frames(status) - pending_frames) & 255;
        if (seen_pending && step <= 1)
          set_rule[open_set] = status_frames(status) + 1;
        $display("set %0d: pending 0 at frame count %0d after %0d reads, the last with pending 1 at %0d, so frame %0d",
                 open_set, status_frames(status), set_reads[open_set], pending_frames, set_rule[open_set]);
        set_open = 1'b0;
        applied  = 1'b1;
      end
    end else if (applied) begin
      applied_reads++;
      running_reads += status_busy(status);
      if (status_pending(status) !== 1'b0) begin
        raised_reads++;
        if (raised_reads <= 5)
          report_error($sformatf("read after set %0d was applied shows pending %b, status %h",
                                 open_set, status_pending(status), status));
      end
    end
  endtask

  // Reads every 1 to 6 ring periods, back to back while the core waits at a
  // boundary, and at once after the end of a frame, until the next read
  // would pass the given cycle
  task automatic read_until(input longint until_cycle);
    int gap;
    forever begin
      gap = core_waits() ? 0 : random_range(1, GAP_MAX);
      if (cycle + 5 * (gap + 1) + READ_SPAN >= until_cycle)
        break;
      for (int i = 0; i < gap && frames_done == frames_at_read; i++)
        @(posedge ring_clk);
      host_read();
    end
    while (cycle < until_cycle)
      @(negedge clk);
  endtask

  // Reads until the open set is decided or given up
  task automatic read_until_decided(input int set);
    int gap;
    while (set_open) begin
      if (frames_done >= set_frame[set] + GIVE_UP) begin
        $display("set %0d: still pending at frame %0d, undecided", set, frames_done);
        set_open = 1'b0;
        break;
      end
      gap = core_waits() ? 0 : random_range(1, GAP_MAX);
      for (int i = 0; i < gap && frames_done == frames_at_read; i++)
        @(posedge ring_clk);
      host_read();
    end
  endtask

  task automatic write_set(input int set);
    longint update_edge;
    ring_write(set_words(set), update_edge);
    set_update[set]      = cycle;
    set_frame[set]       = frames_done + 1;
    set_open             = 1'b1;
    open_set             = set;
    seen_pending         = 1'b0;
    applied              = 1'b0;
    set_rule[set]        = -1;
    $display("set %0d: offset %0d written at cycle %0d, %s frame %0d",
             set, set_offset[set], cycle, core_waits() ? "before" : "in", set_frame[set]);
  endtask

  // ==========================================================================
  // Writes
  // ==========================================================================
  longint frame_cycles = 24700;
  longint next_cycles  = 24710;

  // A set written while a frame runs. Every other one comes within 60 cycles
  // of the next frame's first beat, so that it may miss the boundary.
  task automatic write_in_frame(input int set);
    int     frame = frames_begun + 1;
    longint until_cycle;
    boundary_hold[frame + 1] = 0;
    while (frames_begun < frame)
      read_until(cycle + 200);
    if (frames_done >= 1)
      frame_cycles = last_phase_cycle[frames_done] - first_beat_cycle[frames_done];
    if (frames_done >= 2 && boundary_hold[frames_done] == 0)
      next_cycles = first_beat_cycle[frames_done] - first_beat_cycle[frames_done - 1];
    set_late[set] = set % 4 == 3;
    if (set_late[set])
      until_cycle = first_beat_cycle[frame] + next_cycles - random_range(0, 60);
    else
      until_cycle = first_beat_cycle[frame] + random_range(300, int'(frame_cycles) - 1000);
    read_until(until_cycle - 35);
    write_set(set);
  endtask

  // A set written while the source holds the first beat of a frame. Every
  // other one comes within 60 cycles of the release.
  task automatic write_at_boundary(input int set);
    longint release_cycle;
    longint until_cycle;
    forever begin
      while (!(core_waits() && boundary_hold[frames_done + 1] >= HOLD_FIRST))
        read_until(cycle + 100);
      release_cycle = last_phase_cycle[frames_done] + boundary_hold[frames_done + 1];
      if (release_cycle - cycle > 300)
        break;
      read_until(release_cycle + 100);
    end
    set_late[set] = set % 4 == 0;
    if (set_late[set])
      until_cycle = release_cycle - random_range(-20, 60);
    else
      until_cycle = cycle + random_range(100, int'(release_cycle - cycle) - 200);
    read_until(until_cycle - 35);
    write_set(set);
  endtask

  // ==========================================================================
  // Judgement
  // ==========================================================================
  int right     = 0;
  int wrong     = 0;
  int undecided = 0;
  int missed    = 0;

  function automatic int carrier_of(int set);
    for (int n = set_frame[set]; n <= frames_done; n++)
      if (frame_offset[n] == set_offset[set])
        return n;
    return -1;
  endfunction

  // First frame whose first beat came after the update of the set
  function automatic int next_frame_of(int set);
    for (int n = set_frame[set]; n <= frames_begun; n++)
      if (first_beat_cycle[n] > set_update[set])
        return n;
    return frames_begun + 1;
  endfunction

  task automatic judge_set(input int set);
    int carrier = carrier_of(set);
    if (carrier < 0)
      report_error($sformatf("set %0d never carried", set));
    if (carrier > next_frame_of(set))
      missed++;
    $display("set %0d: carried from frame %0d, the first to begin after the update is frame %0d",
             set, carrier, next_frame_of(set));
    if (set_rule[set] < 0) begin
      undecided++;
      report_error($sformatf("set %0d undecided, carried from frame %0d", set, carrier));
    end else if (set_rule[set] != carrier) begin
      wrong++;
      report_error($sformatf("set %0d: the rule names frame %0d, carried from frame %0d",
                             set, set_rule[set], carrier));
    end else begin
      right++;
    end
  endtask

  // Shortest frame where the source did not wait at the next boundary
  task automatic report_frames();
    longint to_last = 0;
    longint to_next = 0;
    for (int n = 2; n < frames_begun; n++)
      if (boundary_hold[n + 1] == 0 && n + 1 <= frames_begun) begin
        if (to_last == 0 || last_phase_cycle[n] - first_beat_cycle[n] < to_last)
          to_last = last_phase_cycle[n] - first_beat_cycle[n];
        if (to_next == 0 || first_beat_cycle[n + 1] - first_beat_cycle[n] < to_next)
          to_next = first_beat_cycle[n + 1] - first_beat_cycle[n];
      end
    $display("FIGURE frame_to_last_phase_cycles %0d", to_last);
    $display("FIGURE frame_to_next_frame_cycles %0d", to_next);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("sets=%d", sets));
    if (sets < 2 || sets > SETS_MAX) begin
      report_error($sformatf("sets %0d out of range", sets));
      finish_check("no set written");
    end
    for (int set = 0; set <= sets; set++)
      set_offset[set] = offset_of(set);
    for (int n = 2; n < FRAMES_MAX; n++)
      boundary_hold[n] = random_range(HOLD_FIRST, HOLD_LAST);
    cycle_limit = 30000 * (GIVE_UP + 1) * (sets + 1) + 100000;

    // The power-up set is judged like the others
    set_frame[0]  = 1;
    set_update[0] = 0;
    set_rule[0]   = -1;
    power_up(set_words(0));
    read_until_decided(0);
    for (int set = 1; set <= sets; set++) begin
      set_at_boundary[set] = set % 2 == 0;
      if (set_at_boundary[set])
        write_at_boundary(set);
      else
        write_in_frame(set);
      read_until_decided(set);
    end
    read_until(cycle + 3000);
    while (frames_done < set_frame[sets] + 2 && frames_done < FRAMES_MAX - 2)
      read_until(cycle + 1000);

    for (int set = 0; set <= sets; set++)
      judge_set(set);
    report_frames();
    finish_check($sformatf("%0d sets (%0d written at a boundary, one at power-up), rule right %0d, wrong %0d, undecided %0d; %0d missed the first boundary after the update; %0d reads, %0d after a set was applied (%0d while busy), %0d of them pending",
                           sets + 1, sets / 2, right, wrong, undecided, missed, reads, applied_reads, running_reads,
                           raised_reads));
  end

endmodule
