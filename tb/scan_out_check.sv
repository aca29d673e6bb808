// ============================================================================
// scan_out_check.sv : scan outputs follow their chains' last flops
// ============================================================================

module scan_out_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 21;

  // ==========================================================================
  // Last flop of each chain
  // ==========================================================================
  // The stitch step names each chain's last flop, so make writes one assign
  // a chain from the reports of both levels.
  wire [CHAINS-1:0] last_flop;

  `include "scan_out_last.svh"

  // ==========================================================================
  // Check
  // ==========================================================================
  // With scan_en low each scan output must be its last flop's output, or its
  // inverse, in every cycle. Both are sampled at the falling core clock edge,
  // where the ring clock never rises in this run.
  bit   [CHAINS-1:0] related  = '0;
  logic [CHAINS-1:0] relation = '0;
  logic [CHAINS-1:0] previous = 'x;
  int                toggles  [CHAINS] = '{default: 0};
  bit   [CHAINS-1:0] failed   = '0;

  always @(negedge cps_top_tb.clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic out;
      logic flop;
      out  = cps_top_tb.scan_out[chain];
      flop = last_flop[chain];
      if ($isunknown(out) && $isunknown(flop))
        continue;
      if (!related[chain] && !$isunknown(out ^ flop)) begin
        related[chain]  = 1'b1;
        relation[chain] = out ^ flop;
      end
      if (!failed[chain] && (out ^ flop) !== relation[chain]) begin
        failed[chain] = 1'b1;
        cps_top_tb.report_error($sformatf("scan_out[%0d] is %b while its chain's last flop gives %b",
                                          chain, out, flop ^ relation[chain]));
      end
      if (!$isunknown(previous[chain]) && out !== previous[chain])
        toggles[chain]++;
      previous[chain] = out;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  final begin
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_out[%0d]  %6d toggles, %s  %s", chain, toggles[chain],
               !related[chain] ? "never known  " : relation[chain] ? "inverted     " : "non-inverting",
               failed[chain] ? "FAIL" : related[chain] ? "pass" : "unchecked");
  end

endmodule

bind cps_top_tb scan_out_check scan_outputs ();
