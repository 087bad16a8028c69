// ============================================================================
// triangle_input.sv
// Frame-aligned triangle accept with pending-slot check
// ============================================================================

module triangle_input (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_reset_early,

  // Triangle stream
  input  logic        tri_valid,
  output logic        tri_ready,
  input  logic [31:0] tri_data,

  // Schedule and pending slots of the next cycle
  input  logic        frame_next_start,
  input  logic        vtx_valid,
  input  logic [15:0] pending_slot,
  input  logic [1:0]  pending_idle,
  input  logic [1:0]  pending_taken,
  input  logic [7:0]  new_slot,
  input  logic        new_slot_taken,

  // Accepted triangle
  output logic        tri_accept,
  output logic        setup_start,
  output logic [7:0]  next_s0,
  output logic [7:0]  next_s1,
  output logic [7:0]  tri_index,
  output logic [7:0]  tri_s0,
  output logic [7:0]  tri_s1,
  output logic [7:0]  tri_s2
);

  // ==========================================================================
  // Pending-slot check
  // ==========================================================================

  // Both outcomes of a vertex beat in this cycle are checked, and vtx_valid,
  // which arrives late, picks one in the last gate.
  logic [1:0] slot_match;
  logic       new_match;
  logic       conflict_idle;
  logic       conflict_taken;
  logic       slot_conflict;

  function automatic logic uses_slot(input logic [23:0] slots, input logic [7:0] slot);
    return (slots[7:0] == slot) | (slots[15:8] == slot) | (slots[23:16] == slot);
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_pending
    assign slot_match[e] = uses_slot(tri_data[31:8], pending_slot[8*e +: 8]);
  end

  assign new_match      = uses_slot(tri_data[31:8], new_slot);
  assign conflict_idle  = |(pending_idle & slot_match);
  assign conflict_taken = |(pending_taken & slot_match) | (new_slot_taken & new_match);
  assign slot_conflict  = vtx_valid ? conflict_taken : conflict_idle;

  // ==========================================================================
  // Ready and accept
  // ==========================================================================

  // The ready looks at the word of the previous cycle, which the source holds
  always_ff @(posedge clk) begin
    if (core_reset_early) begin
      tri_ready <= 1'b0;
    end else begin
      tri_ready <= tri_valid & frame_next_start & ~slot_conflict;
    end
  end

  assign tri_accept = tri_valid & tri_ready;

  // Slots of the word that the next ready looks at. The source holds that
  // word into the accept cycle, so the first position reads can go out from
  // these registers then.
  always_ff @(posedge clk) begin
    if (tri_valid) begin
      next_s0 <= tri_data[15:8];
      next_s1 <= tri_data[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      setup_start <= 1'b0;
    end else begin
      setup_start <= tri_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (tri_accept) begin
      tri_index <= tri_data[7:0];
      tri_s0    <= tri_data[15:8];
      tri_s1    <= tri_data[23:16];
      tri_s2    <= tri_data[31:24];
    end
  end

endmodule
