// ============================================================================
// param_write.sv
// Premultiply product collection and bank rotation
// ============================================================================

module param_write (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         core_reset,

  // Premultiply issue, with the slot of the vertex
  input  logic         premult_issue,
  input  logic [1:0]   premult_group,
  input  logic [7:0]   premult_slot,

  // Lanes 0 to 3
  input  logic [3:0]   lane_out_valid,
  input  logic [127:0] lane_product,

  // Parameter buffer and quad fetch
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [511:0] write_data,
  output logic         write_soon,

  output logic         param_write_idle
);

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  // Products of a group issued in cycle t are in the lane outputs in t+2
  logic       issued_valid;
  logic [1:0] issued_group;
  logic [7:0] issued_slot;
  logic       collect_valid;
  logic [1:0] collect_group;
  logic [7:0] collect_slot;
  logic       write_landing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issued_valid  <= 1'b0;
      collect_valid <= 1'b0;
      write_landing <= 1'b0;
    end else begin
      issued_valid  <= premult_issue;
      collect_valid <= issued_valid;
      write_landing <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (premult_issue) begin
      issued_group <= premult_group;
      issued_slot  <= premult_slot;
    end
    if (issued_valid) begin
      collect_group <= issued_group;
      collect_slot  <= issued_slot;
    end
  end

  // The last group is issued two cycles ahead of the write
  assign write_soon = premult_issue & (premult_group == 2'd3);

  assign param_write_idle = ~(issued_valid | collect_valid | write_landing);

  // ==========================================================================
  // Products
  // ==========================================================================

  // A lane with no operation gives +0.0 for its varying
  logic [31:0] varying [4];
  logic [63:0] pair_even;
  logic [63:0] pair_odd;

  for (genvar i = 0; i < 4; i++) begin : g_varying
    assign varying[i] = lane_product[32*i +: 32] & {32{lane_out_valid[i]}};
  end

  assign pair_even = {varying[1], varying[0]};
  assign pair_odd  = {varying[3], varying[2]};

  // ==========================================================================
  // Bank words
  // ==========================================================================

  // Bank b holds pair (b - slot) mod 8. Groups 0 to 2 are collected straight
  // into bank order, and group 3 (pairs 6 and 7) goes from the lanes to the
  // banks in the write cycle W itself.
  logic last_group;

  assign last_group  = (collect_group == 2'd3);
  assign write_valid = collect_valid & last_group & ~core_reset;
  assign write_addr  = collect_slot;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0]  pair;
    logic        load;
    logic        bank_clk;
    logic [63:0] bank_word;
    logic [63:0] lane_pair;

    assign pair      = 3'(b) - collect_slot[2:0];
    assign load      = collect_valid & ~last_group & (pair[2:1] == collect_group);
    assign lane_pair = pair[0] ? pair_odd : pair_even;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_word <= lane_pair;
    end

    assign write_data[64*b +: 64] = (pair[2:1] == 2'd3) ? lane_pair : bank_word;
  end

endmodule
