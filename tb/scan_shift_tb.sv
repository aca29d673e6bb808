// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of the tile
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real   CLK_HALF_NS  = 5.0;
  localparam int    CHAINS       = 4;
  localparam int    MARGIN       = 64;
  localparam int    GAP          = 8;
  localparam string LENGTH_FILE  = "build/scan_shift/chain_lengths.txt";

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic              clk     = 1'b0;
  logic              rst_n   = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  cps_tile dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tile_id             (2'd0),
    .cf_scale            (20'd0),
    .sq_cmd_valid        (1'b0),
    .sq_cmd_op           (3'd0),
    .sq_cmd_color        (1'b0),
    .sq_done             (),
    .ld_valid            (1'b0),
    .ld_row              (6'd0),
    .ld_group            (4'd0),
    .ld_data             (48'd0),
    .po_req              (1'b0),
    .po_row              (6'd0),
    .po_group            (4'd0),
    .po_valid            (),
    .po_data             (),
    .rs_valid            (),
    .rs_ready            (1'b0),
    .rs_data             (),
    .pr_valid            (1'b0),
    .pr_ready            (),
    .pr_data             (40'd0),
    .hx_in_valid         (1'b0),
    .hx_in_data          (29'd0),
    .hx_out_valid        (),
    .hx_out_data         (),
    .hy_in_valid         (1'b0),
    .hy_in_data          (48'd0),
    .hy_out_valid        (),
    .hy_out_data         (),
    .hy_corner_in_valid  (1'b0),
    .hy_corner_in_data   (21'd0),
    .hy_corner_out_valid (),
    .hy_corner_out_data  ()
  );

  always #(CLK_HALF_NS) clk = ~clk;

  task automatic release_resets();
    rst_n = 1'b1;
  endtask

  `include "scan_shift_check.svh"

endmodule
