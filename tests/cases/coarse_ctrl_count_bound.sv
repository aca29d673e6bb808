// ============================================================================
// coarse_ctrl_count_bound.sv : coarse sequencer with its window count bounded
// ============================================================================

module coarse_ctrl_count_bound #(
  parameter int TAG_W = 77
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Commands
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_op,
  input  logic [1:0]            cmd_level,
  input  logic                  cmd_color,
  output logic                  done,

  // Macro ports
  input  logic [3:0]            write_busy,
  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_address,
  input  logic [255:0]          rdata_red,
  input  logic [255:0]          rdata_black,
  input  logic [127:0]          rdata_level2,
  input  logic [63:0]           rdata_level3,

  // Window
  output logic [1:0]            stream_level,
  output logic                  window_clear,
  output logic                  push_even,
  output logic                  push_odd,
  output logic                  push_commit,
  output logic [7:0][20:0]      even_data,
  output logic [7:0][20:0]      odd_data,
  output logic                  advance,
  output logic                  dummy,
  output logic                  at_left,
  output logic                  at_right,
  input  logic [4:0]            count_free,
  input  logic                  release_slot,
  input  logic [3:0][3:0][20:0] view,

  // Point units
  output logic                  lane_issue,
  output logic                  lane_busy,
  output logic                  operator_issue,
  output logic                  prolong_issue,
  output logic [1:0]            target_level,
  output logic                  target_color,
  output logic [2:0]            kind,
  output logic                  restrict_start,
  output logic                  split_word,
  output logic signed [20:0]    point_p,
  output logic signed [20:0]    point_n,
  output logic signed [20:0]    point_s,
  output logic signed [20:0]    point_e,
  output logic signed [20:0]    point_w,
  output logic signed [20:0]    point_ne,
  output logic signed [20:0]    point_nw,
  output logic signed [20:0]    point_se,
  output logic signed [20:0]    point_sw,
  output logic [8:0][20:0]      right_points,
  output logic [11:0]           point_rho,
  output logic [1:0][19:0]      prolong_base,
  output logic [1:0][20:0]      prolong_own,
  output logic [1:0][20:0]      prolong_row,
  output logic [1:0][20:0]      prolong_column,
  output logic [1:0][20:0]      prolong_diagonal,
  output logic [TAG_W-1:0]      point_tag,
  input  logic                  result_valid,
  input  logic                  merge_write,
  input  logic                  restrict_write,

  // Tile streams
  output logic                  gather_start,
  input  logic                  gather_done,
  output logic                  correct_start,
  input  logic                  correct_done,
  output logic                  scatter_start,
  input  logic                  scatter_done
);

  logic [4:0] count;
  logic       committed;

  // The window's count is 0 from reset until its first commit
  always_ff @(posedge clk) begin
    if (!rst_n)
      committed <= 1'b0;
    else if (push_commit)
      committed <= 1'b1;
  end

  assign count = committed ? count_free : 5'd0;

  cps_coarse_ctrl #(
    .TAG_W (TAG_W)
  ) u_ctrl (
    .*
  );

endmodule
