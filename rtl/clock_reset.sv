// ============================================================================
// clock_reset.sv
// AXI clock divider gate and core reset pipeline
// ============================================================================

module clock_reset (
  input  logic clk_core,
  input  logic clk_axi_phase,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic core_reset,
  output logic core_reset_early
);

  logic phase;
  logic reset_stage1;
  logic reset_stage2;

  // ==========================================================================
  // AXI clock
  // ==========================================================================

  // The phase register has no reset, so clk_axi keeps running through both
  // resets and the AXI side can take its own synchronous reset
  always_ff @(posedge clk_core) begin
    phase <= clk_axi_phase;
  end

  divider_gate u_divider_gate (
    .clk       (clk_core),
    .enable    (phase),
    .test_mode (test_mode),
    .gated_clk (clk_axi)
  );

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    reset_stage1 <= rst_core_n;
    reset_stage2 <= reset_stage1;
  end

  assign core_reset_early = !reset_stage1;
  assign core_reset       = !reset_stage2;

endmodule
