// ============================================================================
// sram_256x256.sv
// Single-port 256 x 256 SRAM macro wrapper
// ============================================================================

module sram_256x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro clock runs only in cycles that read or write, because the
  // macro draws its clock pin energy on every edge, enabled or not
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
