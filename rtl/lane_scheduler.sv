// ============================================================================
// lane_scheduler.sv
// Frame counter and static lane schedule
// ============================================================================

module lane_scheduler #(
  parameter int LANES = 4,
  parameter int FRAME = 7
) (
  input  logic                clk,
  input  logic                core_reset,

  // Frame
  output logic                frame_next_start,
  output logic                premult_slot_next,
  output logic [1:0]          premult_group_next,

  // Reciprocal sharing
  output logic                recip_free,
  output logic                position_write_open,
  output logic [31:0]         recip_operand,
  input  logic [31:0]         recip_result,
  input  logic [31:0]         w_operand,
  input  logic [31:0]         det_fp32,

  // Setup front results, held from cycle A+7
  input  logic                setup_valid,
  input  logic [31:0]         rw0,
  input  logic [31:0]         rw1,
  input  logic [31:0]         rw2,
  input  logic [31:0]         d_y2_y0,
  input  logic [31:0]         d_x0_x2,
  input  logic [31:0]         d_y0_y1,
  input  logic [31:0]         d_x1_x0,
  input  logic [31:0]         d_y1_y2,
  input  logic [31:0]         d_x2_x1,

  // Premultiply operands of this cycle
  input  logic [3:0]          premult_lane_valid,
  input  logic [31:0]         premult_rw,
  input  logic [127:0]        premult_varying,

  // Lanes
  output logic [LANES-1:0]    lane_valid,
  output logic [LANES*32-1:0] lane_a,
  output logic [LANES*32-1:0] lane_b,
  input  logic [LANES*32-1:0] lane_product
);

  // Frame cycles of the reciprocal's determinant and of premultiply groups
  // 2 and 3 (groups 0 and 1 take cycles 0 and 1)
  localparam int DET_CYCLE    = (LANES == 4) ? 0 : 1;
  localparam int GROUP2_CYCLE = (LANES == 4) ? 3 : 2;
  localparam int GROUP3_CYCLE = (LANES == 4) ? 6 : 4;

  // Last setup cycle that issues a lane operation
  localparam int LAST_CYCLE   = (LANES == 4) ? 12 : 15;

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  // frame_at[k] is high in frame cycle k
  logic [FRAME-1:0] frame_at;
  logic [FRAME-1:0] frame_at_next;

  assign frame_next_start = core_reset | frame_at[FRAME-1];
  assign frame_at_next    = core_reset ? FRAME'(1) : {frame_at[FRAME-2:0], frame_at[FRAME-1]};

  always_ff @(posedge clk) begin
    frame_at <= frame_at_next;
  end

  assign premult_slot_next  = frame_at_next[0] | frame_at_next[1] | frame_at_next[GROUP2_CYCLE]
                            | frame_at_next[GROUP3_CYCLE];
  assign premult_group_next = {frame_at_next[GROUP2_CYCLE] | frame_at_next[GROUP3_CYCLE],
                               frame_at_next[1] | frame_at_next[GROUP3_CYCLE]};

  // ==========================================================================
  // Reciprocal operand
  // ==========================================================================

  assign recip_free    = ~frame_at[DET_CYCLE];

  // The position reads of a triangle go out at the edges that close frame
  // cycles 0 to 2, so the position table is written only in the others.
  assign position_write_open = ~(frame_at[0] | frame_at[1] | frame_at[2]);
  assign recip_operand = recip_free ? w_operand : det_fp32;

  // ==========================================================================
  // Setup cycles
  // ==========================================================================

  // at_cycle[n] is high in cycle A+n of an accepted triangle
  logic [LAST_CYCLE:7] at_cycle;

  assign at_cycle[7] = setup_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      at_cycle[LAST_CYCLE:8] <= '0;
    end else begin
      at_cycle[LAST_CYCLE:8] <= at_cycle[LAST_CYCLE-1:7];
    end
  end

  logic [31:0] product [LANES];
  logic [31:0] varying [4];

  for (genvar i = 0; i < LANES; i++) begin : g_product
    assign product[i] = lane_product[32*i +: 32];
  end

  for (genvar i = 0; i < 4; i++) begin : g_varying
    assign varying[i] = premult_varying[32*i +: 32];
  end

  function automatic logic [31:0] pick(input logic select, input logic [31:0] value);
    return {32{select}} & value;
  endfunction

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  // Every select is a register and at most one is high on a lane, so each
  // operand is a plain AND-OR. Level 1 puts a0, a1 and a2 on lanes 0 to 2,
  // and level 2 reads them from the lane outputs in A+11 and from hold
  // registers later, since premultiply results replace them in between.
  if (LANES == 4) begin : g_operands_four
    logic [31:0] a0_hold;
    logic [31:0] a1_hold;
    logic [31:0] a2_hold;

    always_ff @(posedge clk) begin
      if (at_cycle[11]) begin
        a0_hold <= product[0];
        a1_hold <= product[1];
        a2_hold <= product[2];
      end
    end

    // g1x and g1y
    assign lane_valid[0] = premult_lane_valid[0] | at_cycle[9] | at_cycle[11] | at_cycle[12];
    assign lane_a[31:0]  = pick(premult_lane_valid[0], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[1]) | pick(at_cycle[12], a1_hold);
    assign lane_b[31:0]  = pick(premult_lane_valid[0], varying[0]) | pick(at_cycle[9], rw0)
                         | pick(at_cycle[11], d_y2_y0) | pick(at_cycle[12], d_x0_x2);

    // g2x and g2y
    assign lane_valid[1] = premult_lane_valid[1] | at_cycle[9] | at_cycle[11] | at_cycle[12];
    assign lane_a[63:32] = pick(premult_lane_valid[1], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[2]) | pick(at_cycle[12], a2_hold);
    assign lane_b[63:32] = pick(premult_lane_valid[1], varying[1]) | pick(at_cycle[9], rw1)
                         | pick(at_cycle[11], d_y0_y1) | pick(at_cycle[12], d_x1_x0);

    // h0x and h0y
    assign lane_valid[2] = premult_lane_valid[2] | at_cycle[9] | at_cycle[11] | at_cycle[12];
    assign lane_a[95:64] = pick(premult_lane_valid[2], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[0]) | pick(at_cycle[12], a0_hold);
    assign lane_b[95:64] = pick(premult_lane_valid[2], varying[2]) | pick(at_cycle[9], rw2)
                         | pick(at_cycle[11], d_y1_y2) | pick(at_cycle[12], d_x2_x1);

    // Premultiply only
    assign lane_valid[3]   = premult_lane_valid[3];
    assign lane_a[127:96]  = pick(premult_lane_valid[3], premult_rw);
    assign lane_b[127:96]  = pick(premult_lane_valid[3], varying[3]);
  end else begin : g_operands_five
    logic [31:0] a0_hold;
    logic [31:0] d_x2_x1_hold;

    // h0y waits for the next frame's level 1 cycle, after the front has moved on
    always_ff @(posedge clk) begin
      if (at_cycle[11]) begin
        a0_hold      <= product[0];
        d_x2_x1_hold <= d_x2_x1;
      end
    end

    // g1x
    assign lane_valid[0] = premult_lane_valid[0] | at_cycle[9] | at_cycle[11];
    assign lane_a[31:0]  = pick(premult_lane_valid[0], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[1]);
    assign lane_b[31:0]  = pick(premult_lane_valid[0], varying[0]) | pick(at_cycle[9], rw0)
                         | pick(at_cycle[11], d_y2_y0);

    // g2x
    assign lane_valid[1] = premult_lane_valid[1] | at_cycle[9] | at_cycle[11];
    assign lane_a[63:32] = pick(premult_lane_valid[1], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[2]);
    assign lane_b[63:32] = pick(premult_lane_valid[1], varying[1]) | pick(at_cycle[9], rw1)
                         | pick(at_cycle[11], d_y0_y1);

    // h0x
    assign lane_valid[2] = premult_lane_valid[2] | at_cycle[9] | at_cycle[11];
    assign lane_a[95:64] = pick(premult_lane_valid[2], premult_rw) | pick(at_cycle[9], recip_result)
                         | pick(at_cycle[11], product[0]);
    assign lane_b[95:64] = pick(premult_lane_valid[2], varying[2]) | pick(at_cycle[9], rw2)
                         | pick(at_cycle[11], d_y1_y2);

    // g1y, and h0y of the triangle accepted two frames earlier
    assign lane_valid[3]  = premult_lane_valid[3] | at_cycle[11] | at_cycle[15];
    assign lane_a[127:96] = pick(premult_lane_valid[3], premult_rw) | pick(at_cycle[11], product[1])
                          | pick(at_cycle[15], a0_hold);
    assign lane_b[127:96] = pick(premult_lane_valid[3], varying[3]) | pick(at_cycle[11], d_x0_x2)
                          | pick(at_cycle[15], d_x2_x1_hold);

    // g2y
    assign lane_valid[4]   = at_cycle[11];
    assign lane_a[159:128] = pick(at_cycle[11], product[2]);
    assign lane_b[159:128] = pick(at_cycle[11], d_x1_x0);
  end

endmodule
