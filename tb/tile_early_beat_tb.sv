// ============================================================================
// tile_early_beat_tb.sv : pr_ beats offered before and with PROLONG
// ============================================================================

module tile_early_beat_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int  ROWS        = 64;
  localparam int  GROUPS      = 16;
  localparam int  WORDS       = ROWS * GROUPS;
  localparam int  CELLS       = 32;
  localparam int  BEATS       = CELLS * CELLS / 2;
  localparam int  RUNS        = 3;
  localparam int  LEAD        = 6;
  localparam int  PASS_LIMIT  = 4000;
  localparam int  DONE_LIMIT  = 40;
  localparam int  ERROR_LIMIT = 20;
  localparam real CLK_HALF_NS = 0.5;

  localparam logic [2:0] OP_PROLONG = 3'd2;
  localparam logic [2:0] OP_COMMIT  = 3'd3;
  localparam logic [2:0] OP_CLEAR   = 3'd4;

  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_SEAM   = 2'd2;

  // The edge of each run's first pr_ beat, counted from E0, the edge that
  // takes PROLONG into the command port register
  localparam int FIRST_EDGE [RUNS] = '{0, -3, 1};

  // The routed netlist is the tile of cps_top. The RTL runs with both lane
  // counts, and the second tile has colour phase 1.
`ifdef NETLIST
  localparam int TILES = 1;
`else
  localparam int TILES = 2;
`endif
  localparam int         LANES_OF [2] = '{2, 1};
  localparam logic [1:0] ID_OF    [2] = '{2'd0, 2'd1};

  // ==========================================================================
  // Tiles under test
  // ==========================================================================
  // Every halo link of a tile is looped back to the same tile through one
  // relay register. Each neighbour is then a twin in lockstep with the same
  // field, which the mirrored local coordinates make exact, since its
  // e(I, 31), e(31, J) and e(31, 31) are this tile's e(I, 32), e(32, J) and
  // e(32, 32).
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        sq_cmd_valid = 1'b0;
  logic [2:0]  sq_cmd_op    = '0;
  logic        ld_valid     = 1'b0;
  logic [5:0]  ld_row       = '0;
  logic [3:0]  ld_group     = '0;
  logic [47:0] ld_data      = '0;
  logic        po_req       = 1'b0;
  logic [5:0]  po_row       = '0;
  logic [3:0]  po_group     = '0;

  logic        pr_valid       [TILES];
  logic [39:0] pr_data        [TILES];
  logic        hx_in_valid    [TILES];
  logic [28:0] hx_in_data     [TILES];
  logic        hy_in_valid    [TILES];
  logic [47:0] hy_in_data     [TILES];
  logic        corner_in_valid[TILES];
  logic [20:0] corner_in_data [TILES];

  wire         sq_done         [TILES];
  wire         po_valid        [TILES];
  wire  [79:0] po_data         [TILES];
  wire         rs_valid        [TILES];
  wire  [63:0] rs_data         [TILES];
  wire         pr_ready        [TILES];
  wire         hx_out_valid    [TILES];
  wire  [28:0] hx_out_data     [TILES];
  wire         hy_out_valid    [TILES];
  wire  [47:0] hy_out_data     [TILES];
  wire         corner_out_valid[TILES];
  wire  [20:0] corner_out_data [TILES];
  wire  [3:0]  scan_out        [TILES];

  for (genvar k = 0; k < TILES; k++) begin : g_tile
`ifdef NETLIST
    cps_tile u_tile (
`else
    cps_tile #(
      .LANES (LANES_OF[k])
    ) u_tile (
`endif
      .clk                 (clk),
      .rst_n               (rst_n),
      .tile_id             (ID_OF[k]),
      .cf_scale            (20'd65536),
      .sq_cmd_valid        (sq_cmd_valid),
      .sq_cmd_op           (sq_cmd_op),
      .sq_cmd_color        (1'b0),
      .sq_done             (sq_done[k]),
      .ld_valid            (ld_valid),
      .ld_row              (ld_row),
      .ld_group            (ld_group),
      .ld_data             (ld_data),
      .po_req              (po_req),
      .po_row              (po_row),
      .po_group            (po_group),
      .po_valid            (po_valid[k]),
      .po_data             (po_data[k]),
      .rs_valid            (rs_valid[k]),
      .rs_ready            (1'b1),
      .rs_data             (rs_data[k]),
      .pr_valid            (pr_valid[k]),
      .pr_ready            (pr_ready[k]),
      .pr_data             (pr_data[k]),
      .hx_out_valid        (hx_out_valid[k]),
      .hx_out_data         (hx_out_data[k]),
      .hx_in_valid         (hx_in_valid[k]),
      .hx_in_data          (hx_in_data[k]),
      .hy_out_valid        (hy_out_valid[k]),
      .hy_out_data         (hy_out_data[k]),
      .hy_in_valid         (hy_in_valid[k]),
      .hy_in_data          (hy_in_data[k]),
      .hy_corner_out_valid (corner_out_valid[k]),
      .hy_corner_out_data  (corner_out_data[k]),
      .hy_corner_in_valid  (corner_in_valid[k]),
      .hy_corner_in_data   (corner_in_data[k]),
      .scan_en             (1'b0),
      .scan_in             (4'd0),
      .scan_out            (scan_out[k])
    );
  end

  always #(CLK_HALF_NS) clk = ~clk;

  // ==========================================================================
  // Known field
  // ==========================================================================
  // The load sets every v to 0, so each cell's e equals its v_c, and a fine
  // point gets (9 e + 3 e_row + 3 e_column + e_diagonal + 8) >>> 4 from the
  // cells around it. Reflection at the outer edges and the twins at the
  // inner edges both amount to clamping the cell index to 0..31.
  function automatic int coarse_value(int row, int column);
    return ((row * 37 + column * 11 + row * column) % 101 - 50) * 97;
  endfunction

  function automatic int cell_e(int row, int column);
    return coarse_value(row < 0 ? 0 : row > 31 ? 31 : row, column < 0 ? 0 : column > 31 ? 31 : column);
  endfunction

  function automatic int fine_value(int row, int column);
    int cell_row;
    int cell_column;
    int near_row;
    int near_column;
    cell_row    = row / 2;
    cell_column = column / 2;
    near_row    = row % 2 == 1 ? cell_row + 1 : cell_row - 1;
    near_column = column % 2 == 1 ? cell_column + 1 : cell_column - 1;
    return (9 * cell_e(cell_row, cell_column) + 3 * cell_e(near_row, cell_column)
            + 3 * cell_e(cell_row, near_column) + cell_e(near_row, near_column) + 8) >>> 4;
  endfunction

  function automatic logic [39:0] beat_data(int beat);
    int row;
    int word;
    row  = beat / 16;
    word = beat % 16;
    return {20'(coarse_value(row, 2 * word + 1)), 20'(coarse_value(row, 2 * word))};
  endfunction

  function automatic logic [47:0] load_beat(int row, int group);
    logic [47:0] samples;
    for (int i = 0; i < 4; i++)
      samples[12*i +: 12] = 12'((row * 64 + group * 4 + i) * 7 + 5);
    return samples;
  endfunction

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int    errors      = 0;
  string first_error = "";
  int    run_errors  [TILES][RUNS];

  function automatic string tile_name(int tile);
`ifdef NETLIST
    return "netlist";
`else
    return $sformatf("LANES=%0d", LANES_OF[tile]);
`endif
  endfunction

  function automatic void report_error(int tile, int run, string message);
    errors++;
    if (run >= 0)
      run_errors[tile][run]++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t, %s, first beat at %s: %s", $realtime, tile_name(tile),
               run >= 0 ? edge_name(FIRST_EDGE[run]) : "-", message);
  endfunction

  function automatic string edge_name(int offset);
    if (offset == 0)
      return "E0";
    if (offset < 0)
      return $sformatf("E0 - %0d", -offset);
    return $sformatf("E%0d", offset);
  endfunction

  // ==========================================================================
  // Records of each run
  // ==========================================================================
  localparam int HX_MAX     = 256;
  localparam int HY_MAX     = 128;
  localparam int CORNER_MAX = 16;

  logic [28:0] hx_record     [TILES][RUNS][HX_MAX];
  logic [47:0] hy_record     [TILES][RUNS][HY_MAX];
  logic [20:0] corner_record [TILES][RUNS][CORNER_MAX];
  logic [79:0] read_record   [TILES][RUNS][WORDS];
  int          hx_count      [TILES][RUNS];
  int          hy_count      [TILES][RUNS];
  int          corner_count  [TILES][RUNS];
  int          read_count    [TILES][RUNS];
  int          beats_taken   [TILES][RUNS];
  int          pass_cycles   [TILES][RUNS];
  bit          pass_done     [TILES][RUNS];

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // Inputs change and outputs are read at the falling edge. A beat offered
  // there is taken at the next rising edge if pr_ready is 1 in that cycle.
  int   run           = 0;
  bit   recording     = 1'b0;
  bit   reading       = 1'b0;
  bit   streaming     = 1'b0;
  int   next_beat     [TILES];
  bit   offered       [TILES];
  logic offered_ready [TILES];
  bit   done_seen     [TILES];
  logic        hx_relay_valid     [TILES];
  logic [28:0] hx_relay_data      [TILES];
  logic        hy_relay_valid     [TILES];
  logic [47:0] hy_relay_data      [TILES];
  logic        corner_relay_valid [TILES];
  logic [20:0] corner_relay_data  [TILES];

  task automatic tick();
    @(negedge clk);
    for (int k = 0; k < TILES; k++) begin
      if (offered[k] && offered_ready[k] === 1'b1) begin
        beats_taken[k][run]++;
        next_beat[k]++;
      end

      hx_in_valid[k]        = hx_relay_valid[k];
      hx_in_data[k]         = hx_relay_data[k];
      hy_in_valid[k]        = hy_relay_valid[k];
      hy_in_data[k]         = hy_relay_data[k];
      corner_in_valid[k]    = corner_relay_valid[k];
      corner_in_data[k]     = corner_relay_data[k];
      hx_relay_valid[k]     = rst_n && hx_out_valid[k] === 1'b1;
      hx_relay_data[k]      = hx_out_data[k];
      hy_relay_valid[k]     = rst_n && hy_out_valid[k] === 1'b1;
      hy_relay_data[k]      = hy_out_data[k];
      corner_relay_valid[k] = rst_n && corner_out_valid[k] === 1'b1;
      corner_relay_data[k]  = corner_out_data[k];

      if (recording) begin
        if (hx_out_valid[k] === 1'b1 && hx_count[k][run] < HX_MAX)
          hx_record[k][run][hx_count[k][run]++] = hx_out_data[k];
        if (hy_out_valid[k] === 1'b1 && hy_count[k][run] < HY_MAX)
          hy_record[k][run][hy_count[k][run]++] = hy_out_data[k];
        if (corner_out_valid[k] === 1'b1 && corner_count[k][run] < CORNER_MAX)
          corner_record[k][run][corner_count[k][run]++] = corner_out_data[k];
        if ($isunknown(hx_out_valid[k]) || $isunknown(hy_out_valid[k]) || $isunknown(corner_out_valid[k]))
          report_error(k, run, "unknown halo output valid");
      end
      if (reading && po_valid[k] === 1'b1 && read_count[k][run] < WORDS)
        read_record[k][run][read_count[k][run]++] = po_data[k];
      if (sq_done[k] === 1'b1)
        done_seen[k] = 1'b1;
    end
  endtask

  // Offers the next beat of each tile while the run streams
  task automatic drive_beats();
    for (int k = 0; k < TILES; k++) begin
      pr_valid[k]      = streaming && next_beat[k] < BEATS;
      pr_data[k]       = pr_valid[k] ? beat_data(next_beat[k]) : '0;
      offered[k]       = pr_valid[k];
      offered_ready[k] = pr_ready[k];
      if (pr_valid[k] && $isunknown(pr_ready[k]))
        report_error(k, run, "pr_ready unknown while a beat is offered");
    end
  endtask

  task automatic command(input logic [2:0] op);
    sq_cmd_valid = 1'b1;
    sq_cmd_op    = op;
    tick();
    sq_cmd_valid = 1'b0;
    sq_cmd_op    = '0;
  endtask

  task automatic wait_done(input string name);
    int count = 0;
    while (!all_done()) begin
      tick();
      if (++count > DONE_LIMIT) begin
        for (int k = 0; k < TILES; k++)
          if (!done_seen[k])
            report_error(k, run, $sformatf("no sq_done %0d cycles after %s", DONE_LIMIT, name));
        return;
      end
    end
  endtask

  function automatic bit all_done();
    for (int k = 0; k < TILES; k++)
      if (!done_seen[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_done();
    for (int k = 0; k < TILES; k++)
      done_seen[k] = 1'b0;
  endfunction

  // ==========================================================================
  // One run of reset, CLEAR, load, COMMIT, PROLONG and read-out
  // ==========================================================================
  task automatic prolong_run(input int index);
    bit finished;
    run = index;
    for (int k = 0; k < TILES; k++) begin
      next_beat[k]          = 0;
      offered[k]            = 1'b0;
      pr_valid[k]           = 1'b0;
      pr_data[k]            = '0;
      hx_relay_valid[k]     = 1'b0;
      hy_relay_valid[k]     = 1'b0;
      corner_relay_valid[k] = 1'b0;
    end

    rst_n = 1'b0;
    repeat (8) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    clear_done();
    command(OP_CLEAR);
    wait_done("CLEAR");

    // load with v = 0 everywhere
    for (int word = 0; word < WORDS; word++) begin
      ld_valid = 1'b1;
      ld_row   = 6'(word / GROUPS);
      ld_group = 4'(word % GROUPS);
      ld_data  = load_beat(word / GROUPS, word % GROUPS);
      tick();
    end
    ld_valid = 1'b0;
    repeat (4) tick();

    clear_done();
    command(OP_COMMIT);
    wait_done("COMMIT");
    repeat (8) tick();

    // pass, E0 after LEAD edges
    clear_done();
    recording = 1'b1;
    finished  = 1'b0;
    for (int edge_index = -LEAD; !finished; edge_index++) begin
      sq_cmd_valid = edge_index == 0;
      sq_cmd_op    = edge_index == 0 ? OP_PROLONG : 3'd0;
      streaming    = edge_index >= FIRST_EDGE[index];
      if (edge_index == FIRST_EDGE[index])
        for (int k = 0; k < TILES; k++)
          if (pr_ready[k] !== 1'b1)
            report_error(k, index, $sformatf("pr_ready is %b at the first beat of an idle tile", pr_ready[k]));
      drive_beats();
      tick();

      finished = 1'b1;
      for (int k = 0; k < TILES; k++) begin
        if (done_seen[k] && !pass_done[k][index]) begin
          pass_done[k][index]   = 1'b1;
          pass_cycles[k][index] = edge_index;
        end
        if (!pass_done[k][index] || next_beat[k] < BEATS)
          finished = 1'b0;
      end
      if (edge_index > PASS_LIMIT) begin
        for (int k = 0; k < TILES; k++)
          if (!pass_done[k][index])
            report_error(k, index, $sformatf("no sq_done %0d cycles after PROLONG, %0d of %0d beats taken",
                                             PASS_LIMIT, beats_taken[k][index], BEATS));
        finished = 1'b1;
      end
    end
    sq_cmd_valid = 1'b0;
    streaming    = 1'b0;
    drive_beats();
    repeat (4) tick();
    recording = 1'b0;

    // read-out of every word, only where the pass has ended
    if (all_passes_done(index)) begin
      reading = 1'b1;
      for (int word = 0; word < WORDS + 4; word++) begin
        po_req   = word < WORDS;
        po_row   = 6'(word / GROUPS);
        po_group = 4'(word % GROUPS);
        tick();
      end
      po_req  = 1'b0;
      reading = 1'b0;
    end
  endtask

  function automatic bit all_passes_done(int index);
    for (int k = 0; k < TILES; k++)
      if (!pass_done[k][index])
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Checks of a run against the known field
  // ==========================================================================
  function automatic bit signed_equal(logic [20:0] field, int width, int value);
    logic [20:0] expected;
    expected = 21'(value);
    if (width == 20)
      return field[19:0] === expected[19:0];
    return field === expected;
  endfunction

  function automatic void check_hx(int k, int r);
    bit seam_seen   [CELLS];
    bit direct_seen [ROWS];
    for (int i = 0; i < CELLS; i++)
      seam_seen[i] = 1'b0;
    for (int i = 0; i < ROWS; i++)
      direct_seen[i] = 1'b0;
    for (int n = 0; n < hx_count[k][r]; n++) begin
      logic [28:0] message;
      int          index;
      message = hx_record[k][r][n];
      if (message[28:27] == KIND_SEAM) begin
        index = message[25:21];
        if (seam_seen[index] || message[26] !== 1'b0 || !signed_equal(message[20:0], 21, cell_e(index, 31)))
          report_error(k, r, $sformatf("hx seam message %h, e(%0d, 31) is %0d", message, index, cell_e(index, 31)));
        seam_seen[index] = 1'b1;
      end else if (message[28:27] == KIND_DIRECT) begin
        index = message[26:21];
        if (direct_seen[index] || message[20] !== 1'b0
            || !signed_equal({1'b0, message[19:0]}, 20, fine_value(index, 63)))
          report_error(k, r, $sformatf("hx edge message %h, v(%0d, 63) is %0d", message, index,
                                       fine_value(index, 63)));
        direct_seen[index] = 1'b1;
      end else begin
        report_error(k, r, $sformatf("hx message %h of kind %0d", message, message[28:27]));
      end
    end
    for (int i = 0; i < CELLS; i++)
      if (!seam_seen[i])
        report_error(k, r, $sformatf("no hx seam message for cell row %0d", i));
    for (int i = 0; i < ROWS; i++)
      if (!direct_seen[i])
        report_error(k, r, $sformatf("no hx edge message for row %0d", i));
  endfunction

  function automatic void check_hy(int k, int r);
    bit seam_seen   [CELLS / 2];
    bit direct_seen [ROWS];
    for (int i = 0; i < CELLS / 2; i++)
      seam_seen[i] = 1'b0;
    for (int i = 0; i < ROWS; i++)
      direct_seen[i] = 1'b0;
    for (int n = 0; n < hy_count[k][r]; n++) begin
      logic [47:0] message;
      int          index;
      message = hy_record[k][r][n];
      if (message[47:46] == KIND_SEAM) begin
        index = message[45:42];
        if (seam_seen[index] || !signed_equal(message[20:0], 21, cell_e(31, 2 * index))
            || !signed_equal(message[41:21], 21, cell_e(31, 2 * index + 1)))
          report_error(k, r, $sformatf("hy seam message %h, e(31, %0d) and e(31, %0d) are %0d and %0d",
                                       message, 2 * index, 2 * index + 1, cell_e(31, 2 * index),
                                       cell_e(31, 2 * index + 1)));
        seam_seen[index] = 1'b1;
      end else if (message[47:46] == KIND_DIRECT) begin
        index = message[45:40];
        if (direct_seen[index] || message[41] !== 1'b0
            || !signed_equal({1'b0, message[19:0]}, 20, fine_value(63, index))
            || !signed_equal({1'b0, message[39:20]}, 20, fine_value(63, index + 2)))
          report_error(k, r, $sformatf("hy edge message %h, v(63, %0d) and v(63, %0d) are %0d and %0d",
                                       message, index, index + 2, fine_value(63, index),
                                       fine_value(63, index + 2)));
        direct_seen[index] = 1'b1;
      end else begin
        report_error(k, r, $sformatf("hy message %h of kind %0d", message, message[47:46]));
      end
    end
    for (int i = 0; i < CELLS / 2; i++)
      if (!seam_seen[i])
        report_error(k, r, $sformatf("no hy seam message for pair %0d", i));
    for (int i = 0; i < ROWS; i += 4) begin
      if (!direct_seen[i])
        report_error(k, r, $sformatf("no hy edge message for column %0d", i));
      if (!direct_seen[i + 1])
        report_error(k, r, $sformatf("no hy edge message for column %0d", i + 1));
    end
  endfunction

  // e(31, 31) in two beats, low bits and then the sign, and the potential
  // of (63, 63)
  function automatic void check_corner(int k, int r);
    logic [20:0] expected [3];
    logic [20:0] e_corner;
    e_corner    = 21'(cell_e(31, 31));
    expected[0] = {1'b1, e_corner[19:0]};
    expected[1] = {1'b1, 19'd0, e_corner[20]};
    expected[2] = {1'b0, 20'(fine_value(63, 63))};
    if (corner_count[k][r] != 3) begin
      report_error(k, r, $sformatf("%0d corner messages, 3 expected", corner_count[k][r]));
      return;
    end
    for (int n = 0; n < 3; n++)
      if (corner_record[k][r][n] !== expected[n])
        report_error(k, r, $sformatf("corner message %0d is %h, %h expected", n, corner_record[k][r][n],
                                     expected[n]));
  endfunction

  function automatic void check_read_out(int k, int r);
    int wrong = 0;
    if (read_count[k][r] != WORDS)
      report_error(k, r, $sformatf("%0d read-out responses, %0d requested", read_count[k][r], WORDS));
    for (int word = 0; word < read_count[k][r]; word++) begin
      for (int i = 0; i < 4; i++) begin
        int row;
        int column;
        row    = word / GROUPS;
        column = 4 * (word % GROUPS) + i;
        if (!signed_equal({1'b0, read_record[k][r][word][20*i +: 20]}, 20, fine_value(row, column))) begin
          wrong++;
          if (wrong <= 4)
            report_error(k, r, $sformatf("v(%0d, %0d) read %0d, %0d expected", row, column,
                                         $signed(read_record[k][r][word][20*i +: 20]), fine_value(row, column)));
        end
      end
    end
    if (wrong > 4)
      report_error(k, r, $sformatf("%0d points read wrong in all", wrong));
  endfunction

  // The messages and read-out of a run must equal those of the first run
  function automatic void compare_runs(int k, int r);
    if (!pass_done[k][0] || !pass_done[k][r])
      return;
    if (hx_count[k][r] != hx_count[k][0] || hy_count[k][r] != hy_count[k][0]
        || corner_count[k][r] != corner_count[k][0]) begin
      report_error(k, r, $sformatf("%0d, %0d and %0d hx, hy and corner messages against %0d, %0d and %0d at E0",
                                   hx_count[k][r], hy_count[k][r], corner_count[k][r],
                                   hx_count[k][0], hy_count[k][0], corner_count[k][0]));
      return;
    end
    for (int n = 0; n < hx_count[k][r]; n++)
      if (hx_record[k][r][n] !== hx_record[k][0][n]) begin
        report_error(k, r, $sformatf("hx message %0d is %h, %h at E0", n, hx_record[k][r][n], hx_record[k][0][n]));
        break;
      end
    for (int n = 0; n < hy_count[k][r]; n++)
      if (hy_record[k][r][n] !== hy_record[k][0][n]) begin
        report_error(k, r, $sformatf("hy message %0d is %h, %h at E0", n, hy_record[k][r][n], hy_record[k][0][n]));
        break;
      end
    for (int n = 0; n < corner_count[k][r]; n++)
      if (corner_record[k][r][n] !== corner_record[k][0][n]) begin
        report_error(k, r, $sformatf("corner message %0d is %h, %h at E0", n, corner_record[k][r][n],
                                     corner_record[k][0][n]));
        break;
      end
    for (int word = 0; word < read_count[k][r] && word < read_count[k][0]; word++)
      if (read_record[k][r][word] !== read_record[k][0][word]) begin
        report_error(k, r, $sformatf("read-out word %0d is %h, %h at E0", word, read_record[k][r][word],
                                     read_record[k][0][word]));
        break;
      end
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int failed_runs;
    failed_runs = 0;
    for (int k = 0; k < TILES; k++)
      for (int r = 0; r < RUNS; r++) begin
        run_errors[k][r]   = 0;
        hx_count[k][r]     = 0;
        hy_count[k][r]     = 0;
        corner_count[k][r] = 0;
        read_count[k][r]   = 0;
        beats_taken[k][r]  = 0;
        pass_cycles[k][r]  = 0;
        pass_done[k][r]    = 1'b0;
      end

    for (int r = 0; r < RUNS; r++)
      prolong_run(r);

    for (int k = 0; k < TILES; k++)
      for (int r = 0; r < RUNS; r++) begin
        check_hx(k, r);
        check_hy(k, r);
        check_corner(k, r);
        if (pass_done[k][r])
          check_read_out(k, r);
        if (r > 0)
          compare_runs(k, r);
        if (beats_taken[k][r] != BEATS)
          report_error(k, r, $sformatf("%0d beats taken, %0d offered", beats_taken[k][r], BEATS));
      end

    for (int k = 0; k < TILES; k++)
      for (int r = 0; r < RUNS; r++) begin
        $display("run %s, first beat at %s: %0d beats taken, %s, %0d hx, %0d hy and %0d corner messages, %0d errors",
                 tile_name(k), edge_name(FIRST_EDGE[r]), beats_taken[k][r],
                 pass_done[k][r] ? $sformatf("sq_done %0d cycles after E0", pass_cycles[k][r]) : "no sq_done",
                 hx_count[k][r], hy_count[k][r], corner_count[k][r], run_errors[k][r]);
        if (run_errors[k][r] != 0)
          failed_runs++;
      end

    if (errors == 0) begin
      $display("TILE-EARLY-BEAT PASS: %0d runs", TILES * RUNS);
    end else begin
      $display("first error: %s", first_error);
      $display("TILE-EARLY-BEAT FAIL: %0d of %0d runs", failed_runs, TILES * RUNS);
      $error("%s", first_error);
    end
    $finish;
  end

endmodule
