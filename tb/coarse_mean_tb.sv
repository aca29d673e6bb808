// ============================================================================
// coarse_mean_tb.sv : level-3 mean, FAS pass and over-relaxation
// ============================================================================

module coarse_mean_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     TAG_W       = 77;
  localparam int     CELLS       = 256;
  localparam int     COLUMNS     = 16;
  localparam int     ERROR_LIMIT = 20;
  localparam longint R_MIN       = -2048;
  localparam longint R_MAX       = 2047;
  localparam longint RHO_MAX     = 4095;
  localparam longint V_MIN       = -(longint'(1) << 19);
  localparam longint V_MAX       = (longint'(1) << 19) - 1;

  localparam logic [2:0] KIND_SMOOTH = 3'd0;
  localparam logic [2:0] KIND_FAS    = 3'd1;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic               clk            = 1'b0;
  logic               rst_n          = 1'b0;

  logic [1:0]         coarse_level   = 2'd3;
  logic               start          = 1'b0;
  logic               in_valid       = 1'b0;
  logic signed [33:0] in_left_n      = '0;
  logic signed [33:0] in_right_n     = '0;
  logic [TAG_W-1:0]   in_tag         = '0;
  wire                restrict_write;
  wire  [7:0]         restrict_address;
  wire  [127:0]       restrict_data;
  wire  signed [11:0] level3_mean;

  logic [2:0]         kind           = KIND_SMOOTH;
  logic               coarsest       = 1'b1;
  logic               lane_valid     = 1'b0;
  logic signed [19:0] lane_v         = '0;
  logic               operator_valid = 1'b0;
  logic signed [33:0] operator_n     = '0;
  logic [TAG_W-1:0]   tag            = '0;
  wire                merge_write;
  wire  [7:0]         merge_address;
  wire  [7:0][31:0]   merge_data;
  wire  [15:0]        clamp_count;

  cps_coarse_restrict #(
    .TAG_W (TAG_W)
  ) u_restrict (
    .clk           (clk),
    .rst_n         (rst_n),
    .coarse_level  (coarse_level),
    .start         (start),
    .in_valid      (in_valid),
    .in_left_n     (in_left_n),
    .in_right_n    (in_right_n),
    .in_tag        (in_tag),
    .write_valid   (restrict_write),
    .write_address (restrict_address),
    .write_data    (restrict_data),
    .level3_mean   (level3_mean)
  );

  cps_coarse_merge #(
    .TAG_W (TAG_W)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .kind           (kind),
    .coarsest       (coarsest),
    .level3_mean    (level3_mean),
    .split_word     (1'b0),
    .lane_valid     (lane_valid),
    .lane_v         (lane_v),
    .operator_valid (operator_valid),
    .operator_n     (operator_n),
    .prolong_valid  (1'b0),
    .prolong_value  ('0),
    .tag            (tag),
    .write_valid    (merge_write),
    .write_address  (merge_address),
    .write_data     (merge_data),
    .clamp_count    (clamp_count)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Random numbers and results
  // ==========================================================================
  int unsigned random_state = 32'h2f6e_2b15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic longint random_range(longint low, longint high);
    return low + longint'(random_word()) % (high - low + 1);
  endfunction

  int    errors      = 0;
  string first_error = "";

  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  // Division that rounds towards minus infinity, as >>> does
  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (quotient * divisor != value && (value < 0) != (divisor < 0))
      quotient--;
    return quotient;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint mean_of(longint sum);
    return floor_div(sum + 128, 256);
  endfunction

  function automatic longint relaxed(longint u, longint old_v);
    return clamp(old_v + floor_div(27 * (u - old_v), 16), V_MIN, V_MAX);
  endfunction

  // ==========================================================================
  // Restriction into level 3
  // ==========================================================================
  // Each cell gets its residual sum over four points from the N inputs, with
  // the rho fields at zero, so r_c = clamp12((raw + 2) >>> 2).
  longint raw_sum [CELLS];
  longint written_sum = 0;
  int     written_words = 0;

  always @(posedge clk) begin
    if (restrict_write === 1'b1 && coarse_level == 2'd3) begin
      written_sum += longint'($signed(restrict_data[11:0])) + longint'($signed(restrict_data[43:32]));
      written_words++;
    end
  end

  function automatic logic [TAG_W-1:0] cell_tag(bit cell_end, int row, int column);
    logic [TAG_W-1:0] word;
    word = '0;
    word[76] = cell_end;
    word[73:69] = 5'(row);
    word[68:64] = 5'(column);
    return word;
  endfunction

  task automatic restrict_pass(input logic [1:0] level, input int count, input int columns);
    longint quarter;
    @(negedge clk);
    coarse_level = level;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    written_sum = 0;
    written_words = 0;
    for (int position = 0; position < count; position++) begin
      quarter = raw_sum[position] >>> 2;
      in_valid = 1'b1;
      in_tag = cell_tag(1'b0, position / columns, position % columns);
      in_left_n = -34'(quarter);
      in_right_n = -34'(quarter);
      @(negedge clk);
      in_tag = cell_tag(1'b1, position / columns, position % columns);
      in_left_n = -34'(quarter);
      in_right_n = -34'(raw_sum[position] - 3 * quarter);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_left_n = '0;
    in_right_n = '0;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Merge of one result
  // ==========================================================================
  int clamps_expected = 0;
  int saturated_up    = 0;
  int saturated_down  = 0;

  task automatic merge_result(input logic [TAG_W-1:0] result_tag, input logic [31:0] expected,
                              input string what);
    tag = result_tag;
    @(negedge clk);
    lane_valid = 1'b0;
    operator_valid = 1'b0;
    if (merge_write !== 1'b1 || merge_address !== result_tag[71:64])
      report_error($sformatf("%s: write %b at %h, expected at %h", what, merge_write, merge_address,
                             result_tag[71:64]));
    else if (merge_data[0] !== expected)
      report_error($sformatf("%s: wrote %h, expected %h", what, merge_data[0], expected));
  endtask

  // last of its group, slot 0, a random address and other point
  function automatic logic [TAG_W-1:0] point_tag(logic [19:0] v, logic [11:0] rho);
    logic [7:0]  address;
    logic [31:0] other_point;
    address = 8'(random_word());
    other_point = random_word();
    return {1'b1, 1'b0, 3'd0, address, v, rho, other_point};
  endfunction

  // rho = clamp(r_c - m + N, 0, 4095) at level 3, clamp(r_c + N, 0, 4095) above
  task automatic fas_point(input longint r_c, input longint n, input bit level3, input longint mean);
    logic [19:0] v;
    longint      raw;
    longint      rho;
    v = 20'(random_word());
    raw = r_c - (level3 ? mean : 0) + n;
    rho = clamp(raw, 0, RHO_MAX);
    if (rho != raw)
      clamps_expected++;
    @(negedge clk);
    kind = KIND_FAS;
    coarsest = level3;
    operator_valid = 1'b1;
    operator_n = 34'(n);
    merge_result(point_tag(v, 12'(r_c)), {v, 12'(rho)},
                 $sformatf("FAS r_c %0d, N %0d, m %0d, level 3 %b", r_c, n, mean, level3));
  endtask

  // v' = sat20(vP + ((27 (u - vP)) >>> 4)) at level 3, u above
  task automatic smooth_point(input longint u, input longint old_v, input bit level3);
    logic [11:0] rho;
    longint      expected;
    longint      unclamped;
    rho = 12'(random_word());
    unclamped = old_v + floor_div(27 * (u - old_v), 16);
    expected = level3 ? relaxed(u, old_v) : u;
    if (level3 && unclamped > V_MAX)
      saturated_up++;
    if (level3 && unclamped < V_MIN)
      saturated_down++;
    @(negedge clk);
    kind = KIND_SMOOTH;
    coarsest = level3;
    lane_valid = 1'b1;
    lane_v = 20'(u);
    merge_result(point_tag(20'(old_v), rho), {20'(expected), rho},
                 $sformatf("SMOOTH u %0d, vP %0d, level 3 %b", u, old_v, level3));
  endtask

  // ==========================================================================
  // Mean cases
  // ==========================================================================
  // Pairs of opposite codes swing the running sum, and the target sits in
  // one cell at a random place.
  task automatic fill_target(input longint target);
    longint codes [CELLS];
    int     other;
    longint swap;
    for (int pair = 0; pair < CELLS / 2 - 1; pair++) begin
      codes[2 * pair] = random_range(-R_MAX, R_MAX);
      codes[2 * pair + 1] = -codes[2 * pair];
    end
    codes[CELLS - 2] = 0;
    codes[CELLS - 1] = target;
    for (int position = CELLS - 1; position > 0; position--) begin
      other = int'(random_range(0, longint'(position)));
      swap = codes[position];
      codes[position] = codes[other];
      codes[other] = swap;
    end
    for (int position = 0; position < CELLS; position++)
      raw_sum[position] = 4 * codes[position];
  endtask

  task automatic fill_range(input longint low, input longint high);
    for (int position = 0; position < CELLS; position++)
      raw_sum[position] = random_range(low, high);
  endtask

  function automatic longint expected_sum();
    longint sum;
    sum = 0;
    for (int position = 0; position < CELLS; position++)
      sum += clamp(floor_div(raw_sum[position] + 2, 4), R_MIN, R_MAX);
    return sum;
  endfunction

  // Restriction, mean and a FAS pass at level 3 and above
  task automatic mean_case(input string name);
    longint sum;
    longint mean;
    longint r_c;
    longint n;
    longint limits [6] = '{-1, 0, 1, 4094, 4095, 4096};
    sum = expected_sum();
    mean = mean_of(sum);
    restrict_pass(2'd3, CELLS, COLUMNS);
    $display("%s: sum %0d, level3_mean %0d, expected %0d", name, sum, level3_mean, mean);
    if (level3_mean !== 12'(mean))
      report_error($sformatf("%s: level3_mean %0d, expected %0d for a sum of %0d", name, level3_mean,
                             mean, sum));
    if (written_words != 2 * CELLS / 4 || written_sum != sum)
      report_error($sformatf("%s: %0d words written with r_c summing to %0d, expected %0d and %0d",
                             name, written_words, written_sum, 2 * CELLS / 4, sum));

    // both clamp limits, with and without the mean
    for (int level3 = 0; level3 < 2; level3++) begin
      foreach (limits[index]) begin
        r_c = random_range(R_MIN, R_MAX);
        fas_point(r_c, limits[index] - r_c + (level3 != 0 ? mean : 0), 1'(level3), mean);
      end
    end
    repeat (16) begin
      r_c = random_range(R_MIN, R_MAX);
      n = random_range(-3000, 7000);
      fas_point(r_c, n, 1'b1, mean);
    end
    fas_point(R_MIN, -(longint'(1) << 33), 1'b1, mean);
    fas_point(R_MAX, (longint'(1) << 33) - 1, 1'b1, mean);
  endtask

  // ==========================================================================
  // Over-relaxation cases
  // ==========================================================================
  task automatic relax_cases();
    longint u;
    longint old_v;
    longint extremes [10][2] = '{
      '{V_MAX, V_MIN}, '{V_MIN, V_MAX}, '{V_MAX, V_MAX}, '{V_MIN, V_MIN}, '{0, V_MIN},
      '{0, V_MAX}, '{V_MAX, 0}, '{V_MIN, 0}, '{-1, 0}, '{1, 0}};
    foreach (extremes[index])
      smooth_point(extremes[index][0], extremes[index][1], 1'b1);

    // the last step that stays inside each rail, and the first beyond it
    smooth_point(V_MAX - 27 + 16, V_MAX - 27, 1'b1);
    smooth_point(V_MAX - 27 + 17, V_MAX - 27, 1'b1);
    smooth_point(V_MIN + 27 - 16, V_MIN + 27, 1'b1);
    smooth_point(V_MIN + 27 - 17, V_MIN + 27, 1'b1);

    repeat (1000) begin
      old_v = random_range(V_MIN, V_MAX);
      u = random_range(V_MIN, V_MAX);
      smooth_point(u, old_v, 1'b1);
    end

    // small steps, where the rounding of negative steps shows
    repeat (1000) begin
      old_v = random_range(V_MIN, V_MAX);
      u = clamp(old_v + random_range(-40, 40), V_MIN, V_MAX);
      smooth_point(u, old_v, 1'b1);
    end

    // levels 1 and 2 write the lane's result as it is
    repeat (100) begin
      old_v = random_range(V_MIN, V_MAX);
      u = random_range(V_MIN, V_MAX);
      smooth_point(u, old_v, 1'b0);
    end

    $display("over-relaxation: %0d results saturated up, %0d down", saturated_up, saturated_down);
    if (saturated_up == 0 || saturated_down == 0)
      report_error("the over-relaxation cases did not reach both rails");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint mean;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (level3_mean !== 12'sd0 || clamp_count !== 16'd0)
      report_error($sformatf("after reset: level3_mean %0d, clamp_count %0d", level3_mean, clamp_count));

    fill_target(128);
    mean_case("sum +128");
    fill_target(-128);
    mean_case("sum -128");
    fill_target(-384);
    mean_case("sum -384");
    fill_target(-129);
    mean_case("sum -129");
    fill_range(-100000, -8198);
    mean_case("all -2048");
    fill_range(8190, 100000);
    mean_case("all +2047");
    fill_range(-12000, 12000);
    mean_case("random");

    // a restriction into level 2 neither clears nor adds to the sum
    mean = mean_of(expected_sum());
    fill_range(-12000, 12000);
    restrict_pass(2'd2, 64, 2 * COLUMNS);
    if (level3_mean !== 12'(mean))
      report_error($sformatf("level3_mean %0d after a level-2 restriction, expected %0d", level3_mean, mean));

    relax_cases();

    @(negedge clk);
    if (clamp_count !== 16'(clamps_expected))
      report_error($sformatf("clamp_count %0d, expected %0d", clamp_count, clamps_expected));

    if (errors == 0) begin
      $display("coarse_mean: %0d clamped FAS results, no errors", clamps_expected);
      $display("COARSE-MEAN PASS");
      $finish;
    end else begin
      $display("COARSE-MEAN FAIL: %0d errors, first: %s", errors, first_error);
      $fatal(1, "%s", first_error);
    end
  end

  initial begin
    #1ms;
    $display("COARSE-MEAN FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
