// ============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS  = 0.5;
  localparam real RING_HALF_NS = 2.5;
  localparam int  CHECK_CYCLES = 100;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  errors        = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  int  core_checked  = 0;
  int  ring_checked  = 0;

  task automatic check_known(input string clock_name, input int index);
    if ($isunknown(den_ready) || $isunknown(ph_valid) || $isunknown(ring_dout)
        || $isunknown(scan_out)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR at %0.1f ns, %s cycle %0d after reset: den_ready %b ph_valid %b ring_dout %h scan_out %h",
                 $realtime, clock_name, index, den_ready, ph_valid, ring_dout, scan_out);
    end
  endtask

  always @(posedge clk) begin
    if (core_checking && core_checked <= CHECK_CYCLES) begin
      check_known("clk", core_checked);
      core_checked++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking && ring_checked <= CHECK_CYCLES) begin
      check_known("ring_clk", ring_checked);
      ring_checked++;
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================
  // Both resets are low from time zero. ring_rst_n is held for 3 ring_clk
  // edges and 3 clk edges, rst_n for 3 ring_clk edges and 8 clk edges.
  // The check means something only if the registers start unknown
  bit      unknown_at_start;
  realtime ring_release;
  realtime core_release;

  initial begin
    #0.1;
    unknown_at_start = $isunknown(ring_dout);
  end

  initial begin
    fork
      begin
        repeat (3) @(posedge ring_clk);
        repeat (3) @(posedge clk);
        #0.3;
        ring_rst_n   = 1'b1;
        ring_release = $realtime;
      end
      begin
        repeat (3) @(posedge ring_clk);
        repeat (8) @(posedge clk);
        #0.3;
        rst_n        = 1'b1;
        core_release = $realtime;
      end
    join
    $display("ring_rst_n released at %0.1f ns, rst_n at %0.1f ns", ring_release, core_release);

    core_checking = 1'b1;
    ring_checking = 1'b1;
    wait (core_checked > CHECK_CYCLES && ring_checked > CHECK_CYCLES);

    if (!unknown_at_start) begin
      errors++;
      $display("ERROR: ring_dout was known before reset, so the registers did not start unknown");
    end
    if (errors == 0) begin
      $display("reset_x: den_ready, ph_valid, ring_dout and scan_out known for %0d cycles of each clock",
               CHECK_CYCLES);
      $display("RESET-X PASS");
      $finish;
    end else begin
      $display("RESET-X FAIL: %0d unknown samples", errors);
      $fatal(1, "unknown control output after reset");
    end
  end

  initial begin
    #5us;
    $fatal(1, "RESET-X FAIL: watchdog");
  end

endmodule
