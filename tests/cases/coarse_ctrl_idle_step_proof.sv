// ============================================================================
// coarse_ctrl_idle_step_proof.sv : sequencer and a patched copy in lockstep
// ============================================================================

module coarse_ctrl_idle_step_proof #(
  parameter int TAG_W = 77
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_op,
  input  logic [1:0]            cmd_level,
  input  logic                  cmd_color,
  input  logic [3:0]            write_busy,
  input  logic [255:0]          rdata_red,
  input  logic [255:0]          rdata_black,
  input  logic [127:0]          rdata_level2,
  input  logic [63:0]           rdata_level3,
  input  logic [4:0]            count_free,
  input  logic                  release_slot,
  input  logic [3:0][3:0][20:0] view,
  input  logic                  result_valid,
  input  logic                  merge_write,
  input  logic                  restrict_write,
  input  logic                  gather_done,
  input  logic                  correct_done,
  input  logic                  scatter_done
);

  localparam int OUT_W = 996 + TAG_W;

  // --------------------------------------------------------------------------
  // The RTL and the copy on the same inputs
  // --------------------------------------------------------------------------

  logic [OUT_W-1:0] rtl_out;
  logic [OUT_W-1:0] copy_out;

  coarse_ctrl_count_bound #(
    .TAG_W (TAG_W)
  ) u_rtl (
    .*,
    .done             (rtl_out[0]),
    .lane_busy        (rtl_out[1]),
    .read_enable      (rtl_out[5:2]),
    .read_address     (rtl_out[37:6]),
    .stream_level     (rtl_out[39:38]),
    .window_clear     (rtl_out[40]),
    .push_even        (rtl_out[41]),
    .push_odd         (rtl_out[42]),
    .push_commit      (rtl_out[43]),
    .even_data        (rtl_out[211:44]),
    .odd_data         (rtl_out[379:212]),
    .advance          (rtl_out[380]),
    .dummy            (rtl_out[381]),
    .at_left          (rtl_out[382]),
    .at_right         (rtl_out[383]),
    .lane_issue       (rtl_out[384]),
    .operator_issue   (rtl_out[385]),
    .prolong_issue    (rtl_out[386]),
    .target_level     (rtl_out[388:387]),
    .target_color     (rtl_out[389]),
    .kind             (rtl_out[392:390]),
    .restrict_start   (rtl_out[393]),
    .split_word       (rtl_out[394]),
    .point_p          (rtl_out[415:395]),
    .point_n          (rtl_out[436:416]),
    .point_s          (rtl_out[457:437]),
    .point_e          (rtl_out[478:458]),
    .point_w          (rtl_out[499:479]),
    .point_ne         (rtl_out[520:500]),
    .point_nw         (rtl_out[541:521]),
    .point_se         (rtl_out[562:542]),
    .point_sw         (rtl_out[583:563]),
    .right_points     (rtl_out[772:584]),
    .point_rho        (rtl_out[784:773]),
    .prolong_base     (rtl_out[824:785]),
    .prolong_own      (rtl_out[866:825]),
    .prolong_row      (rtl_out[908:867]),
    .prolong_column   (rtl_out[950:909]),
    .prolong_diagonal (rtl_out[992:951]),
    .gather_start     (rtl_out[993]),
    .correct_start    (rtl_out[994]),
    .scatter_start    (rtl_out[995]),
    .point_tag        (rtl_out[996 +: TAG_W])
  );

  coarse_ctrl_count_bound_copy #(
    .TAG_W (TAG_W)
  ) u_copy (
    .*,
    .done             (copy_out[0]),
    .lane_busy        (copy_out[1]),
    .read_enable      (copy_out[5:2]),
    .read_address     (copy_out[37:6]),
    .stream_level     (copy_out[39:38]),
    .window_clear     (copy_out[40]),
    .push_even        (copy_out[41]),
    .push_odd         (copy_out[42]),
    .push_commit      (copy_out[43]),
    .even_data        (copy_out[211:44]),
    .odd_data         (copy_out[379:212]),
    .advance          (copy_out[380]),
    .dummy            (copy_out[381]),
    .at_left          (copy_out[382]),
    .at_right         (copy_out[383]),
    .lane_issue       (copy_out[384]),
    .operator_issue   (copy_out[385]),
    .prolong_issue    (copy_out[386]),
    .target_level     (copy_out[388:387]),
    .target_color     (copy_out[389]),
    .kind             (copy_out[392:390]),
    .restrict_start   (copy_out[393]),
    .split_word       (copy_out[394]),
    .point_p          (copy_out[415:395]),
    .point_n          (copy_out[436:416]),
    .point_s          (copy_out[457:437]),
    .point_e          (copy_out[478:458]),
    .point_w          (copy_out[499:479]),
    .point_ne         (copy_out[520:500]),
    .point_nw         (copy_out[541:521]),
    .point_se         (copy_out[562:542]),
    .point_sw         (copy_out[583:563]),
    .right_points     (copy_out[772:584]),
    .point_rho        (copy_out[784:773]),
    .prolong_base     (copy_out[824:785]),
    .prolong_own      (copy_out[866:825]),
    .prolong_row      (copy_out[908:867]),
    .prolong_column   (copy_out[950:909]),
    .prolong_diagonal (copy_out[992:951]),
    .gather_start     (copy_out[993]),
    .correct_start    (copy_out[994]),
    .scatter_start    (copy_out[995]),
    .point_tag        (copy_out[996 +: TAG_W])
  );

  // --------------------------------------------------------------------------
  // Inputs: one reset cycle first, then the commands of the V-cycle sequencer
  // --------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (!rst_n);
    if (cmd_valid)
      assume ((cmd_op == 3'd0 && cmd_level != 2'd0) || cmd_op == 3'd1 || cmd_op >= 3'd4
              || ((cmd_op == 3'd2 || cmd_op == 3'd3) && (cmd_level == 2'd1 || cmd_level == 2'd2)));
  end

  // --------------------------------------------------------------------------
  // Claim: equal outputs in every cycle after the reset cycle
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      outputs_equal: assert (rtl_out == copy_out);
    end
  end

  // --------------------------------------------------------------------------
  // Lemma: the two hold the same state
  // --------------------------------------------------------------------------

  logic same_state;

  assign same_state =
       u_rtl.committed                  == u_copy.committed
    && u_rtl.u_ctrl.state               == u_copy.u_ctrl.state
    && u_rtl.u_ctrl.op                  == u_copy.u_ctrl.op
    && u_rtl.u_ctrl.level               == u_copy.u_ctrl.level
    && u_rtl.u_ctrl.color               == u_copy.u_ctrl.color
    && u_rtl.u_ctrl.sequence_index      == u_copy.u_ctrl.sequence_index
    && u_rtl.u_ctrl.pass_start          == u_copy.u_ctrl.pass_start
    && u_rtl.u_ctrl.gather_start        == u_copy.u_ctrl.gather_start
    && u_rtl.u_ctrl.correct_start       == u_copy.u_ctrl.correct_start
    && u_rtl.u_ctrl.scatter_start       == u_copy.u_ctrl.scatter_start
    && u_rtl.u_ctrl.done                == u_copy.u_ctrl.done
    && u_rtl.u_ctrl.lane_busy           == u_copy.u_ctrl.lane_busy
    && u_rtl.u_ctrl.stream_vrow         == u_copy.u_ctrl.stream_vrow
    && u_rtl.u_ctrl.stream_word         == u_copy.u_ctrl.stream_word
    && u_rtl.u_ctrl.stream_half_done    == u_copy.u_ctrl.stream_half_done
    && u_rtl.u_ctrl.stream_finished     == u_copy.u_ctrl.stream_finished
    && u_rtl.u_ctrl.slots_used          == u_copy.u_ctrl.slots_used
    && u_rtl.u_ctrl.read_pending        == u_copy.u_ctrl.read_pending
    && u_rtl.u_ctrl.commit_pending      == u_copy.u_ctrl.commit_pending
    && u_rtl.u_ctrl.even_color          == u_copy.u_ctrl.even_color
    && u_rtl.u_ctrl.inserted            == u_copy.u_ctrl.inserted
    && u_rtl.u_ctrl.center_vrow         == u_copy.u_ctrl.center_vrow
    && u_rtl.u_ctrl.center_pair         == u_copy.u_ctrl.center_pair
    && u_rtl.u_ctrl.steps_done          == u_copy.u_ctrl.steps_done
    && u_rtl.u_ctrl.next_row            == u_copy.u_ctrl.next_row
    && u_rtl.u_ctrl.next_group          == u_copy.u_ctrl.next_group
    && u_rtl.u_ctrl.next_valid          == u_copy.u_ctrl.next_valid
    && u_rtl.u_ctrl.steps_left          == u_copy.u_ctrl.steps_left
    && u_rtl.u_ctrl.phase               == u_copy.u_ctrl.phase
    && u_rtl.u_ctrl.lead                == u_copy.u_ctrl.lead
    && u_rtl.u_ctrl.current_half        == u_copy.u_ctrl.current_half
    && u_rtl.u_ctrl.current_address     == u_copy.u_ctrl.current_address
    && u_rtl.u_ctrl.launched_half       == u_copy.u_ctrl.launched_half
    && u_rtl.u_ctrl.launched_address    == u_copy.u_ctrl.launched_address
    && u_rtl.u_ctrl.capture_pending     == u_copy.u_ctrl.capture_pending
    && u_rtl.u_ctrl.fetching            == u_copy.u_ctrl.fetching
    && u_rtl.u_ctrl.fetch_index         == u_copy.u_ctrl.fetch_index
    && u_rtl.u_ctrl.fetch_pending       == u_copy.u_ctrl.fetch_pending
    && u_rtl.u_ctrl.fetch_pending_valid == u_copy.u_ctrl.fetch_pending_valid
    && u_rtl.u_ctrl.fetch_pending_last  == u_copy.u_ctrl.fetch_pending_last
    && u_rtl.u_ctrl.span_ready          == u_copy.u_ctrl.span_ready
    && u_rtl.u_ctrl.fetch_base_row      == u_copy.u_ctrl.fetch_base_row
    && u_rtl.u_ctrl.fetch_word          == u_copy.u_ctrl.fetch_word
    && u_rtl.u_ctrl.capture             == u_copy.u_ctrl.capture
    && u_rtl.u_ctrl.rho_words           == u_copy.u_ctrl.rho_words
    && u_rtl.u_ctrl.in_flight           == u_copy.u_ctrl.in_flight;

  // Both power up alike, since capture and rho_words have no reset
  always_comb begin
    if (first)
      assume (same_state);
    else
      state_equal: assert (same_state);
  end

  // --------------------------------------------------------------------------
  // Lemmas on the RTL: commands, window position, groups and spans
  // --------------------------------------------------------------------------
  // The claim and the equal state are not inductive alone, because the mutant
  // differs in states that no run reaches. The lemmas below rule those states
  // out, and the induction proves them with the rest.

  localparam logic [2:0] WAIT_GATHER  = 3'd1;
  localparam logic [2:0] WAIT_CORRECT = 3'd2;
  localparam logic [2:0] PASS_STATE   = 3'd4;

  logic [2:0] state;
  logic [2:0] op;
  logic [1:0] level;
  logic [2:0] sequence_index;
  logic       running;
  logic       restrict_pass;

  assign state = u_rtl.u_ctrl.state;
  assign op = u_rtl.u_ctrl.op;
  assign level = u_rtl.u_ctrl.level;
  assign sequence_index = u_rtl.u_ctrl.sequence_index;
  assign running = u_rtl.u_ctrl.pass_running;
  assign restrict_pass = u_rtl.u_ctrl.kind == 3'd2;

  // Sizes of the running pass
  int pairs;
  int grid;
  int group_steps;
  int groups_per_row;
  int groups;

  assign pairs = int'(u_rtl.u_ctrl.pairs);
  assign grid = int'(u_rtl.u_ctrl.grid);
  assign group_steps = int'(u_rtl.u_ctrl.group_steps);
  assign groups_per_row = int'(u_rtl.u_ctrl.groups_per_row);
  assign groups = restrict_pass ? grid / 2 * groups_per_row : grid * groups_per_row;

  // Groups launched, and the group at the centre. A centre before the first
  // row, or in an even row of a residual pass, counts as the next group.
  int center_vrow;
  int center_pair;
  int in_group;
  int center_group;
  int launched;

  assign center_vrow = int'(u_rtl.u_ctrl.center_vrow);
  assign center_pair = int'(u_rtl.u_ctrl.center_pair);
  assign in_group = center_pair % group_steps;

  always_comb begin
    if (!u_rtl.u_ctrl.center_valid || center_vrow == 0)
      center_group = 0;
    else if (!restrict_pass)
      center_group = (center_vrow - 1) * groups_per_row + center_pair / group_steps;
    else if (center_vrow % 2 == 0)
      center_group = (center_vrow - 2) / 2 * groups_per_row + center_pair / group_steps;
    else
      center_group = (center_vrow - 1) / 2 * groups_per_row;

    if (!u_rtl.u_ctrl.next_valid)
      launched = groups;
    else if (restrict_pass)
      launched = (int'(u_rtl.u_ctrl.next_row) - 1) / 2 * groups_per_row + int'(u_rtl.u_ctrl.next_group);
    else
      launched = int'(u_rtl.u_ctrl.next_row) * groups_per_row + int'(u_rtl.u_ctrl.next_group);
  end

  // Rho fetch of a span: none, reading, last word back, or ready
  logic fetch_idle;
  logic fetch_open;

  assign fetch_idle = !u_rtl.u_ctrl.fetching && !u_rtl.u_ctrl.fetch_pending_valid
                      && !u_rtl.u_ctrl.fetch_pending_last && !u_rtl.u_ctrl.span_ready;
  assign fetch_open = (u_rtl.u_ctrl.fetching && !u_rtl.u_ctrl.fetch_pending_last && !u_rtl.u_ctrl.span_ready)
                      || (!u_rtl.u_ctrl.fetching && u_rtl.u_ctrl.fetch_pending_valid
                          && u_rtl.u_ctrl.fetch_pending_last && !u_rtl.u_ctrl.span_ready)
                      || (!u_rtl.u_ctrl.fetching && !u_rtl.u_ctrl.fetch_pending_valid
                          && !u_rtl.u_ctrl.fetch_pending_last && u_rtl.u_ctrl.span_ready);

  logic [3:0] steps_left;
  logic       lead;
  logic       steps_done;
  logic       center_active;
  logic       center_in_grid;

  assign steps_left = u_rtl.u_ctrl.steps_left;
  assign lead = u_rtl.u_ctrl.lead;
  assign steps_done = u_rtl.u_ctrl.steps_done;
  assign center_active = u_rtl.u_ctrl.center_active;
  assign center_in_grid = u_rtl.u_ctrl.center_in_grid;

  always_comb begin
    if (!first) begin

      // Commands
      command_start: assert (!u_rtl.u_ctrl.pass_start || state == PASS_STATE);
      command_gather: assert (state != WAIT_GATHER || (op == 3'd1 && sequence_index == 3'd0));
      command_correct: assert (state != WAIT_CORRECT
                               || (op == 3'd3 && (level == 2'd1 || level == 2'd2) && sequence_index == 3'd0));
      command_pass: assert (state != PASS_STATE
                            || (op == 3'd0 && level != 2'd0 && sequence_index == 3'd0)
                            || (op == 3'd1 && sequence_index <= 3'd1)
                            || (op == 3'd2 && (level == 2'd1 || level == 2'd2) && sequence_index <= 3'd2)
                            || (op == 3'd3 && (level == 2'd1 || level == 2'd2) && sequence_index <= 3'd3));

      // Until a pass after reset, nothing is committed or streamed
      idle_clean: assert (running || steps_done
                          || (!u_rtl.committed && !u_rtl.u_ctrl.stream_finished
                              && !u_rtl.u_ctrl.commit_pending && u_rtl.u_ctrl.read_pending == 2'b00));

      if (running) begin

        // Window position
        center_range: assert (center_pair < pairs && center_vrow <= grid);
        center_start: assert (u_rtl.u_ctrl.center_valid || (center_vrow == 0 && center_pair == 0));
        center_count: assert (!u_rtl.u_ctrl.center_valid
                              || int'(u_rtl.u_ctrl.inserted) == pairs + 2 + center_vrow * pairs + center_pair);

        // Group counters
        group_range: assert (int'(u_rtl.u_ctrl.next_group) < groups_per_row && int'(steps_left) <= group_steps
                             && (!u_rtl.u_ctrl.next_valid || int'(u_rtl.u_ctrl.next_row) < grid));
        finished: assert (!steps_done
                          || (launched == groups && steps_left == 4'd0 && !lead && fetch_idle
                              && u_rtl.u_ctrl.center_last));

        // Groups of one cycle a step, launched at the centre or two cycles ahead
        if (!restrict_pass) begin
          group_form: assert (u_rtl.u_ctrl.phase == 2'd0 && fetch_idle);
          if (!steps_done && !lead && steps_left == 4'd0)
            group_wait: assert ((center_in_grid && in_group == 0 && launched == center_group)
                                || (!center_in_grid && center_vrow == 0 && launched == 0));
          if (lead)
            group_lead: assert (!steps_done && center_in_grid
                                && ((steps_left == 4'd0 && in_group == 0 && launched == center_group + 1)
                                    || (steps_left == 4'd1 && in_group == group_steps - 1
                                        && launched == center_group + 2)));
          if (!lead && steps_left != 4'd0)
            group_step: assert (!steps_done && center_in_grid && in_group == group_steps - int'(steps_left)
                                && launched == center_group + 1);
        end

        // Spans of two cycles a step in odd rows, each behind its rho fetch
        else begin
          span_form: assert (!lead && u_rtl.u_ctrl.phase <= 2'd1
                             && (steps_left != 4'd0 || u_rtl.u_ctrl.phase == 2'd0)
                             && (fetch_idle || fetch_open)
                             && (!u_rtl.u_ctrl.next_valid || u_rtl.u_ctrl.next_row[0]));
          if (!steps_done && steps_left == 4'd0)
            span_wait: assert ((!center_active || in_group == 0)
                               && ((fetch_idle && launched == center_group)
                                   || (fetch_open && launched == center_group + 1)));
          if (steps_left != 4'd0)
            span_step: assert (!steps_done && center_active && in_group == group_steps - int'(steps_left)
                               && ((fetch_idle && launched == center_group + 1)
                                   || (fetch_open && launched == center_group + 2
                                       && (center_group + 1) % groups_per_row != 0)));
        end

        // What the mutant needs: a step runs only at an active centre
        step_active: assert (steps_left == 4'd0 || center_active);
      end
    end
  end

endmodule
