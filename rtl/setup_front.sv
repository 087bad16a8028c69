// ============================================================================
// setup_front.sv
// Position reads, differences, determinant and cull test
// ============================================================================

module setup_front (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        start,
  input  logic [7:0]  s0,
  input  logic [7:0]  s1,
  input  logic [7:0]  s2,
  input  logic [79:0] pos_rd_data,
  input  logic        cull_cw,
  input  logic        cull_ccw,
  output logic [7:0]  pos_rd_addr,
  output logic        out_valid,
  output logic [31:0] det_fp32,
  output logic        cull,
  output logic [31:0] d_y2_y0,
  output logic [31:0] d_x0_x2,
  output logic [31:0] d_y0_y1,
  output logic [31:0] d_x1_x0,
  output logic [31:0] d_y1_y2,
  output logic [31:0] d_x2_x1,
  output logic [31:0] rw0,
  output logic [31:0] rw1,
  output logic [31:0] rw2,
  output logic [23:0] x0,
  output logic [23:0] y0
);

  // ==========================================================================
  // Conversions
  // ==========================================================================

  // A difference of two 16.8 positions has at most 24 magnitude bits, so its
  // FP32 value (difference / 256) needs no rounding.
  function automatic logic [31:0] difference_to_float(input logic [24:0] difference);
    logic [23:0] magnitude;
    logic [4:0]  leading;
    logic [22:0] fraction;

    magnitude = difference[24] ? 24'(-difference) : difference[23:0];
    if (magnitude == 24'd0) begin
      return 32'd0;
    end

    leading = 5'd0;
    for (int position = 0; position < 24; position++) begin
      if (magnitude[position]) begin
        leading = 5'(position);
      end
    end

    fraction = 23'(magnitude << (5'd23 - leading));
    return {difference[24], 8'd119 + {3'd0, leading}, fraction};
  endfunction

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  // stage_valid_q[n] is high in cycle A+n of the triangle accepted in A
  logic [6:2] stage_valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid_q <= 5'd0;
      out_valid     <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[5:2], start};
      out_valid     <= stage_valid_q[6];
    end
  end

  // ==========================================================================
  // A+1 to A+3: position reads and differences
  // ==========================================================================

  always_comb begin
    if (stage_valid_q[2]) begin
      pos_rd_addr = s1;
    end else if (stage_valid_q[3]) begin
      pos_rd_addr = s2;
    end else begin
      pos_rd_addr = s0;
    end
  end

  logic signed [24:0] read_x;
  logic signed [24:0] read_y;
  logic        [31:0] read_rw;

  assign read_x  = 25'(signed'(pos_rd_data[79:56]));
  assign read_y  = 25'(signed'(pos_rd_data[55:32]));
  assign read_rw = pos_rd_data[31:0];

  // read0_q and read1_q hold {x, y, rw} of s0 and s1
  logic        [79:0] read0_q;
  logic        [79:0] read1_q;
  logic        [31:0] read2_q;
  logic signed [24:0] read0_x;
  logic signed [24:0] read0_y;
  logic signed [24:0] read1_x;
  logic signed [24:0] read1_y;

  assign read0_x = 25'(signed'(read0_q[79:56]));
  assign read0_y = 25'(signed'(read0_q[55:32]));
  assign read1_x = 25'(signed'(read1_q[79:56]));
  assign read1_y = 25'(signed'(read1_q[55:32]));

  logic signed [24:0] diff_x10_q;
  logic signed [24:0] diff_y01_q;
  logic signed [24:0] diff_y20_q;
  logic signed [24:0] diff_x02_q;
  logic signed [24:0] diff_y12_q;
  logic signed [24:0] diff_x21_q;

  always_ff @(posedge clk) begin
    if (start) begin
      read0_q <= pos_rd_data;
    end
    if (stage_valid_q[2]) begin
      read1_q    <= pos_rd_data;
      diff_x10_q <= read_x - read0_x;
      diff_y01_q <= read0_y - read_y;
    end
    if (stage_valid_q[3]) begin
      read2_q <= read_rw;
    end
  end

  // Registers that are read only in the cycle after they load have no
  // enable, to save the hold multiplexers.
  always_ff @(posedge clk) begin
    diff_y20_q <= read_y - read0_y;
    diff_x02_q <= read0_x - read_x;
    diff_y12_q <= read1_y - read_y;
    diff_x21_q <= read_x - read1_x;
  end

  // ==========================================================================
  // A+4: determinant products, differences to FP32
  // ==========================================================================

  // det = (x1 - x0)(y2 - y0) - (x0 - x2)(y0 - y1), with 16 fraction bits
  logic signed [1:0][48:0] det_product_q;
  logic        [5:0][31:0] diff_float_q;

  always_ff @(posedge clk) begin
    det_product_q[0] <= 49'(diff_x10_q * diff_y20_q);
    det_product_q[1] <= 49'(diff_x02_q * diff_y01_q);
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      diff_float_q[0] <= difference_to_float(diff_y20_q);
      diff_float_q[1] <= difference_to_float(diff_x02_q);
      diff_float_q[2] <= difference_to_float(diff_y01_q);
      diff_float_q[3] <= difference_to_float(diff_x10_q);
      diff_float_q[4] <= difference_to_float(diff_y12_q);
      diff_float_q[5] <= difference_to_float(diff_x21_q);
    end
  end

  // ==========================================================================
  // A+5: determinant sum and zero test
  // ==========================================================================

  // The sum is kept as sign and magnitude. Both differences share one carry
  // network, which leaves the next stage only the leading-one search.
  logic signed [49:0] det_left;
  logic signed [49:0] det_right;
  logic signed [49:0] det_value;
  logic        [48:0] det_negated;

  assign det_left    = 50'(signed'(det_product_q[0]));
  assign det_right   = 50'(signed'(det_product_q[1]));
  assign det_value   = det_left - det_right;
  assign det_negated = 49'(det_right - det_left);

  logic        det_sign_q;
  logic [48:0] det_sum_q;
  logic        det_zero_q;

  always_ff @(posedge clk) begin
    det_sign_q <= det_value[49];
    det_sum_q  <= det_value[49] ? det_negated : det_value[48:0];
    det_zero_q <= (det_product_q[0] == det_product_q[1]);
  end

  // ==========================================================================
  // A+6: determinant to FP32, output registers
  // ==========================================================================

  logic [5:0]  det_leading;
  logic [47:0] det_normalized;
  logic [22:0] det_fraction;
  logic        det_round_bit;
  logic        det_sticky_bit;
  logic        det_round_up;
  logic [30:0] det_rounded;

  always_comb begin
    det_leading = 6'd0;
    for (int position = 0; position < 49; position++) begin
      if (det_sum_q[position]) begin
        det_leading = 6'(position);
      end
    end
  end

  assign det_normalized  = 48'(det_sum_q << (6'd48 - det_leading));
  assign det_fraction    = det_normalized[47:25];
  assign det_round_bit   = det_normalized[24];
  assign det_sticky_bit  = (det_normalized[23:0] != 24'd0);
  assign det_round_up    = det_round_bit && (det_sticky_bit || det_fraction[0]);
  assign det_rounded     = {8'd111 + {2'd0, det_leading}, det_fraction} + 31'(det_round_up);

  // The facing fields are clk_axi registers, read here at the clk_core edge
  // that closes A+6. clk_axi is clk_core through the divider gate, so this is
  // a timed path of one clk_core period and needs no synchronizer.
  always_ff @(posedge clk) begin
    if (stage_valid_q[6]) begin
      det_fp32 <= {det_sign_q, det_rounded};
      cull     <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
      d_y2_y0  <= diff_float_q[0];
      d_x0_x2  <= diff_float_q[1];
      d_y0_y1  <= diff_float_q[2];
      d_x1_x0  <= diff_float_q[3];
      d_y1_y2  <= diff_float_q[4];
      d_x2_x1  <= diff_float_q[5];
      rw0      <= read0_q[31:0];
      rw1      <= read1_q[31:0];
      rw2      <= read2_q;
      x0       <= read0_q[79:56];
      y0       <= read0_q[55:32];
    end
  end

endmodule
