// ============================================================================
// scan_shift_top_tb.sv : scan shift through every chain of the top
// ============================================================================

module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real   CLK_HALF_NS  = 5.0;
  localparam int    CHAINS       = 21;
  localparam int    MARGIN       = 64;
  localparam int    GAP          = 8;
  localparam string LENGTH_FILE  = "build/scan_shift/top/chain_lengths.txt";

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // In shift mode both clocks run at the same rate, and here on the same
  // edges, so every chain moves one bit a cycle.
  logic              clk        = 1'b0;
  logic              rst_n      = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  cps_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .den_valid  (1'b0),
    .den_ready  (),
    .den_data   (48'd0),
    .ph_valid   (),
    .ph_ready   (1'b0),
    .ph_data    (),
    .ring_clk   (clk),
    .ring_rst_n (ring_rst_n),
    .ring_en    (1'b0),
    .ring_upd   (1'b0),
    .ring_din   (16'd0),
    .ring_dout  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  task automatic release_resets();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  `include "scan_shift_check.svh"

endmodule
