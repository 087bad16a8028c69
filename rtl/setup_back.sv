// ============================================================================
// setup_back.sv
// Gradient sums, record assembly and record write
// ============================================================================

module setup_back #(
  parameter int LANES         = 4,
  parameter int SETUP_LATENCY = 15
) (
  input  logic                clk,
  input  logic                core_reset,

  // Accepted triangle, held from cycle A+1 to A+F
  input  logic                tri_accept,
  input  logic [7:0]          tri_index,
  input  logic [7:0]          tri_s0,
  input  logic [7:0]          tri_s1,
  input  logic [7:0]          tri_s2,

  // Setup front results, held from cycle A+7 to A+F+6
  input  logic                cull,
  input  logic [23:0]         x0,
  input  logic [23:0]         y0,
  input  logic [31:0]         rw0,

  // Level 2 products
  input  logic [LANES*32-1:0] lane_product,

  // Triangle buffer and plane port
  output logic                record_write,
  output logic [7:0]          record_index,
  output logic [319:0]        record_data,
  output logic                record_write_soon,

  output logic                ev_culled,
  output logic                setup_idle
);

  // ==========================================================================
  // Setup cycles
  // ==========================================================================

  // at_cycle[n] is high in cycle A+n of an accepted triangle
  logic [SETUP_LATENCY:1] at_cycle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      at_cycle <= '0;
    end else begin
      at_cycle <= {at_cycle[SETUP_LATENCY-1:1], tri_accept};
    end
  end

  assign setup_idle = ~|at_cycle;

  logic [31:0] product [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_product
    assign product[i] = lane_product[32*i +: 32];
  end

  // ==========================================================================
  // Record fields
  // ==========================================================================

  // Index and slots move to a second register in A+6 and the front's results
  // are taken in A+11, so that every field holds until A+SETUP_LATENCY while
  // the next triangles go through the front.
  logic [7:0]  head_index;
  logic [7:0]  head_s0;
  logic [7:0]  head_s1;
  logic [7:0]  head_s2;
  logic [7:0]  record_s0;
  logic [7:0]  record_s1;
  logic [7:0]  record_s2;
  logic [23:0] record_x0;
  logic [23:0] record_y0;
  logic [31:0] record_rw0;
  logic        record_cull;

  always_ff @(posedge clk) begin
    if (at_cycle[6]) begin
      head_index <= tri_index;
      head_s0    <= tri_s0;
      head_s1    <= tri_s1;
      head_s2    <= tri_s2;
    end
    if (at_cycle[11]) begin
      record_index <= head_index;
      record_s0    <= head_s0;
      record_s1    <= head_s1;
      record_s2    <= head_s2;
      record_x0    <= x0;
      record_y0    <= y0;
      record_rw0   <= rw0;
      record_cull  <= cull;
    end
  end

  // ==========================================================================
  // Gradients and sums
  // ==========================================================================

  // A culled triangle takes +0.0 into every gradient register, so both adds
  // give +0.0 whatever the lanes computed from a zero determinant.
  logic [31:0] keep;
  logic [31:0] g1x;
  logic [31:0] g1y;
  logic [31:0] g2x;
  logic [31:0] g2y;
  logic [31:0] gwx;
  logic [31:0] gwy;
  logic [31:0] partial_sum;
  logic [31:0] h0_term;
  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic [31:0] pair_sum;
  logic [31:0] final_a;
  logic [31:0] final_b;
  logic [31:0] final_sum;

  assign keep = {32{~record_cull}};

  function automatic logic [31:0] pick(input logic select, input logic [31:0] value);
    return {32{select}} & value;
  endfunction

  fp_add u_pair_add (
    .a   (pair_a),
    .b   (pair_b),
    .sum (pair_sum)
  );

  fp_add u_final_add (
    .a   (final_a),
    .b   (final_b),
    .sum (final_sum)
  );

  // gwx is added in A+14 and gwy in the record write cycle
  assign final_a = partial_sum;
  assign gwy     = final_sum;

  if (LANES == 4) begin : g_sums_four
    // Lanes 0 to 2 give g1x, g2x, h0x in A+13 and g1y, g2y, h0y in A+14. One
    // partial sum and one h0 register serve both, so that the last add reads
    // registers with no select in front of it.
    assign pair_a  = product[0];
    assign pair_b  = product[1];
    assign final_b = h0_term;

    always_ff @(posedge clk) begin
      if (at_cycle[13]) begin
        g1x <= product[0] & keep;
        g2x <= product[1] & keep;
      end
      if (at_cycle[14]) begin
        g1y <= product[0] & keep;
        g2y <= product[1] & keep;
        gwx <= final_sum & keep;
      end
      if (at_cycle[13] || at_cycle[14]) begin
        partial_sum <= pair_sum & keep;
        h0_term     <= product[2] & keep;
      end
    end
  end else begin : g_sums_five
    logic h0y_select;

    // Lanes 0 to 4 give g1x, g2x, h0x, g1y, g2y in A+13, and lane 3 gives h0y
    // in A+17, straight into the last add. The selects are registers, and
    // h0y_select also drops h0y of a culled triangle.
    assign pair_a  = pick(at_cycle[13], product[0]) | pick(at_cycle[14], g1y);
    assign pair_b  = pick(at_cycle[13], product[1]) | pick(at_cycle[14], g2y);
    assign final_b = pick(at_cycle[14], h0_term) | pick(h0y_select, product[3]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        h0y_select <= 1'b0;
      end else begin
        h0y_select <= at_cycle[16] & ~record_cull;
      end
    end

    always_ff @(posedge clk) begin
      if (at_cycle[13]) begin
        g1x     <= product[0] & keep;
        g2x     <= product[1] & keep;
        h0_term <= product[2] & keep;
        g1y     <= product[3] & keep;
        g2y     <= product[4] & keep;
      end
      if (at_cycle[13] || at_cycle[14]) begin
        partial_sum <= pair_sum & keep;
      end
      if (at_cycle[14]) begin
        gwx <= final_sum & keep;
      end
    end
  end

  // ==========================================================================
  // Record write
  // ==========================================================================

  // No SRAM is written while the core is in reset
  assign record_write      = at_cycle[SETUP_LATENCY] & ~core_reset;
  assign record_write_soon = at_cycle[SETUP_LATENCY-2];
  assign ev_culled         = record_write & record_cull;

  assign record_data = {
    23'd0,
    record_cull,
    record_s2,
    record_s1,
    record_s0,
    gwy,
    gwx,
    g2y,
    g2x,
    g1y,
    g1x,
    record_rw0,
    record_y0,
    record_x0
  };

endmodule
