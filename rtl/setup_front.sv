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
  input  logic        first_read,
  input  logic [7:0]  first_s0,
  input  logic [7:0]  first_s1,
  input  logic [63:0] pos_rd_data0,
  input  logic [63:0] pos_rd_data1,
  input  logic        cull_cw,
  input  logic        cull_ccw,
  output logic        pos_rd_en,
  output logic [7:0]  pos_rd_addr0,
  output logic [7:0]  pos_rd_addr1,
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
  // FP32 value (difference / 256) needs no rounding. Both orders are
  // subtracted at once, so that the magnitude needs no negation after the
  // sign is known.
  function automatic logic [31:0] difference_to_float(input logic signed [24:0] minuend,
                                                      input logic signed [24:0] subtrahend);
    logic [24:0] forward;
    logic [24:0] backward;
    logic        negative;
    logic [23:0] magnitude;
    logic [4:0]  leading;
    logic [22:0] fraction;

    forward   = 25'(minuend - subtrahend);
    backward  = 25'(subtrahend - minuend);
    negative  = forward[24];
    magnitude = negative ? backward[23:0] : forward[23:0];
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
    return {negative, 8'd119 + {3'd0, leading}, fraction};
  endfunction

  function automatic logic signed [24:0] position_x(input logic [63:0] word);
    return 25'(signed'(word[63:40]));
  endfunction

  function automatic logic signed [24:0] position_y(input logic [63:0] word);
    return 25'(signed'(word[39:16]));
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
  // Position reads
  // ==========================================================================

  // The triangle word is held from the cycle before its accept, so the first
  // read goes out in the accept cycle. Macro 0 reads s0, s2 and s1 at the
  // edges that close A, A+1 and A+2, macro 1 s1, s2 and s0.
  assign pos_rd_en = first_read | start | stage_valid_q[2];

  always_comb begin
    if (start) begin
      pos_rd_addr0 = s2;
      pos_rd_addr1 = s2;
    end else if (stage_valid_q[2]) begin
      pos_rd_addr0 = s1;
      pos_rd_addr1 = s0;
    end else begin
      pos_rd_addr0 = first_s0;
      pos_rd_addr1 = first_s1;
    end
  end

  // ==========================================================================
  // A+1: s0 and s1, their differences in FP32
  // ==========================================================================

  logic signed [24:0] read_x0;
  logic signed [24:0] read_y0;
  logic signed [24:0] read_x1;
  logic signed [24:0] read_y1;

  assign read_x0 = position_x(pos_rd_data0);
  assign read_y0 = position_y(pos_rd_data0);
  assign read_x1 = position_x(pos_rd_data1);
  assign read_y1 = position_y(pos_rd_data1);

  logic signed [24:0] x0_q;
  logic signed [24:0] y0_q;
  logic signed [24:0] x1_q;
  logic signed [24:0] y1_q;
  logic signed [24:0] diff_x10_q;
  logic signed [24:0] diff_y01_q;
  logic        [15:0] rw0_low_q;
  logic        [15:0] rw1_high_q;
  logic        [31:0] float_y01_q;
  logic        [31:0] float_x10_q;

  always_ff @(posedge clk) begin
    if (start) begin
      x0_q        <= read_x0;
      y0_q        <= read_y0;
      x1_q        <= read_x1;
      y1_q        <= read_y1;
      diff_x10_q  <= read_x1 - read_x0;
      diff_y01_q  <= read_y0 - read_y1;
      rw0_low_q   <= pos_rd_data0[15:0];
      rw1_high_q  <= pos_rd_data1[15:0];
      float_y01_q <= difference_to_float(read_y0, read_y1);
      float_x10_q <= difference_to_float(read_x1, read_x0);
    end
  end

  // ==========================================================================
  // A+2: s2 and its differences in FP32
  // ==========================================================================

  // Both macros return s2. Macro 0's copy feeds the differences with s0 and
  // macro 1's those with s1, which halves the load on each output.
  logic signed [24:0] read_x2_first;
  logic signed [24:0] read_y2_first;
  logic signed [24:0] read_x2_second;
  logic signed [24:0] read_y2_second;

  assign read_x2_first  = position_x(pos_rd_data0);
  assign read_y2_first  = position_y(pos_rd_data0);
  assign read_x2_second = position_x(pos_rd_data1);
  assign read_y2_second = position_y(pos_rd_data1);

  logic signed [24:0] diff_y20_q;
  logic signed [24:0] diff_x02_q;
  logic        [31:0] rw2_q;
  logic        [31:0] float_y20_q;
  logic        [31:0] float_x02_q;
  logic        [31:0] float_y12_q;
  logic        [31:0] float_x21_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      diff_y20_q  <= read_y2_first - y0_q;
      diff_x02_q  <= x0_q - read_x2_first;
      rw2_q       <= {pos_rd_data1[15:0], pos_rd_data0[15:0]};
      float_y20_q <= difference_to_float(read_y2_first, y0_q);
      float_x02_q <= difference_to_float(x0_q, read_x2_first);
      float_y12_q <= difference_to_float(y1_q, read_y2_second);
      float_x21_q <= difference_to_float(read_x2_second, x1_q);
    end
  end

  // ==========================================================================
  // A+3: determinant partial products, the other halves of rw0 and rw1
  // ==========================================================================

  // det = (x1 - x0)(y2 - y0) - (x0 - x2)(y0 - y1), with 16 fraction bits.
  // Each product is split at bit 12 of its second factor, so that the four
  // partial products fill A+3 and their sum fills A+4.
  logic signed [37:0] det_high_q [2];
  logic signed [37:0] det_low_q  [2];
  logic        [15:0] rw1_low_q;
  logic        [15:0] rw0_high_q;

  always_ff @(posedge clk) begin
    det_high_q[0] <= 38'(diff_x10_q * signed'(diff_y20_q[24:12]));
    det_low_q[0]  <= 38'(diff_x10_q * signed'({1'b0, diff_y20_q[11:0]}));
    det_high_q[1] <= 38'(diff_x02_q * signed'(diff_y01_q[24:12]));
    det_low_q[1]  <= 38'(diff_x02_q * signed'({1'b0, diff_y01_q[11:0]}));
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      rw1_low_q  <= pos_rd_data0[15:0];
      rw0_high_q <= pos_rd_data1[15:0];
    end
  end

  // ==========================================================================
  // A+4: determinant sum and zero test
  // ==========================================================================

  logic signed [49:0] det_left;
  logic signed [49:0] det_right;
  logic signed [49:0] det_value;

  assign det_left  = (50'(det_high_q[0]) <<< 12) + 50'(det_low_q[0]);
  assign det_right = (50'(det_high_q[1]) <<< 12) + 50'(det_low_q[1]);
  assign det_value = det_left - det_right;

  logic signed [49:0] det_value_q;
  logic               det_sign_q;
  logic               det_zero_q;

  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      det_sign_q <= det_value[49];
      det_zero_q <= (det_value == 50'd0);
    end
    det_value_q <= det_value;
  end

  // ==========================================================================
  // A+5: magnitude and leading one
  // ==========================================================================

  logic [48:0] det_magnitude;
  logic [5:0]  det_leading;

  assign det_magnitude = det_value_q[49] ? 49'(-det_value_q) : 49'(det_value_q);

  always_comb begin
    det_leading = 6'd0;
    for (int position = 0; position < 49; position++) begin
      if (det_magnitude[position]) begin
        det_leading = 6'(position);
      end
    end
  end

  logic [48:0] det_sum_q;
  logic [5:0]  det_leading_q;

  always_ff @(posedge clk) begin
    det_sum_q     <= det_magnitude;
    det_leading_q <= det_leading;
  end

  // ==========================================================================
  // A+5: output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stage_valid_q[5]) begin
      d_y2_y0  <= float_y20_q;
      d_x0_x2  <= float_x02_q;
      d_y0_y1  <= float_y01_q;
      d_x1_x0  <= float_x10_q;
      d_y1_y2  <= float_y12_q;
      d_x2_x1  <= float_x21_q;
      rw0      <= {rw0_high_q, rw0_low_q};
      rw1      <= {rw1_high_q, rw1_low_q};
      rw2      <= rw2_q;
      x0       <= 24'(x0_q);
      y0       <= 24'(y0_q);
    end
  end

  // ==========================================================================
  // A+6: determinant to FP32
  // ==========================================================================

  logic [47:0] det_normalized;
  logic [22:0] det_fraction;
  logic        det_round_bit;
  logic        det_sticky_bit;
  logic        det_round_up;
  logic [30:0] det_rounded;

  assign det_normalized  = 48'(det_sum_q << (6'd48 - det_leading_q));
  assign det_fraction    = det_normalized[47:25];
  assign det_round_bit   = det_normalized[24];
  assign det_sticky_bit  = (det_normalized[23:0] != 24'd0);
  assign det_round_up    = det_round_bit && (det_sticky_bit || det_fraction[0]);
  assign det_rounded     = {8'd111 + {2'd0, det_leading_q}, det_fraction} + 31'(det_round_up);

  always_ff @(posedge clk) begin
    if (stage_valid_q[6]) begin
      det_fp32 <= {det_sign_q, det_rounded};
    end
  end

  // ==========================================================================
  // A+6: cull
  // ==========================================================================

  // The facing fields are clk_axi registers, read here at the clk_core edge
  // that closes A+6. clk_axi is clk_core through the divider gate, so this is
  // a timed path of one clk_core period and needs no synchronizer.
  always_ff @(posedge clk) begin
    if (stage_valid_q[6]) begin
      cull <= det_zero_q | (det_sign_q ? cull_cw : cull_ccw);
    end
  end

endmodule
