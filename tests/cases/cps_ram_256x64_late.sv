// ============================================================================
// cps_ram_256x64_late.sv : bank wrapper whose readers see data a cycle late
// ============================================================================

module cps_ram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         scan_en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Bad input of make check-sram-open-bad: the macro is clocked in every
  // cycle and its read data reach the readers one cycle after they expect.
  logic [63:0] read_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (read_data)
  );

  always_ff @(posedge clk)
    rdata <= read_data;

endmodule
