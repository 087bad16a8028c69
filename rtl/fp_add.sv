// ============================================================================
// fp_add.sv
// Combinational FP32 adder with near and far paths
// ============================================================================

module fp_add (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_sign        = a[31];
  assign b_sign        = b[31];
  assign a_exponent    = a[30:23];
  assign b_exponent    = b[30:23];
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Subnormal inputs read as zero.
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;
  logic subtract;

  assign a_zero     = (a_exponent == 8'd0);
  assign b_zero     = (b_exponent == 8'd0);
  assign a_infinite = (a_exponent == 8'd255) && (a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'd255) && (b[22:0] == 23'd0);
  assign a_nan      = (a_exponent == 8'd255) && (a[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'd255) && (b[22:0] != 23'd0);
  assign subtract   = a_sign ^ b_sign;

  // exponent difference
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic       a_larger;
  logic       distance_zero;
  logic       distance_one;

  assign a_minus_b     = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a     = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_larger      = !a_minus_b[8];
  assign distance_zero = (a_exponent == b_exponent);
  assign distance_one  = (a_minus_b == 9'd1) || (b_minus_a == 9'd1);

  logic        large_sign;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;

  assign large_sign        = a_larger ? a_sign : b_sign;
  assign large_exponent    = a_larger ? a_exponent : b_exponent;
  assign large_significand = a_larger ? a_significand : b_significand;

  // ==========================================================================
  // Far path: alignment, sum, one-bit normalization, rounding
  // ==========================================================================

  // The sticky bit comes from the trailing zeros of each fraction, so it is
  // ready alongside the shifter rather than after it.
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;

  always_comb begin
    a_trailing = 5'd23;
    b_trailing = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (a[position]) begin
        a_trailing = 5'(position);
      end
      if (b[position]) begin
        b_trailing = 5'(position);
      end
    end
  end

  // Each operand is shifted by the low five bits of its own distance, so the
  // shifters do not wait for the exponent compare. A distance of 32 or more
  // leaves only the sticky bit.
  logic [4:0] a_distance;
  logic [4:0] b_distance;
  logic       far_apart;

  assign a_distance = b_exponent[4:0] - a_exponent[4:0];
  assign b_distance = a_exponent[4:0] - b_exponent[4:0];
  assign far_apart  = a_larger ? (a_minus_b[7:5] != 3'd0) : (b_minus_a[7:5] != 3'd0);

  // Three bits below the significand (guard, round, sticky) give exact
  // rounding once the shifted-out bits are folded into the lowest.
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic        a_sticky;
  logic        b_sticky;
  logic [26:0] aligned;

  assign a_shifted = {a_significand, 3'd0} >> a_distance;
  assign b_shifted = {b_significand, 3'd0} >> b_distance;
  assign a_sticky  = (a_distance > (a_trailing + 5'd3));
  assign b_sticky  = (b_distance > (b_trailing + 5'd3));

  always_comb begin
    if (far_apart) begin
      aligned = 27'd1;
    end else if (a_larger) begin
      aligned = {b_shifted[26:1], b_shifted[0] || b_sticky};
    end else begin
      aligned = {a_shifted[26:1], a_shifted[0] || a_sticky};
    end
  end

  // The sum and its two rounding increments are formed side by side. A sum
  // that grows takes its increment one place up, and a difference that loses
  // its top bit one place down.
  logic [28:0] far_addend;
  logic [27:0] far_sum;
  logic [28:3] far_sum_upper;
  logic [27:2] far_sum_lower;

  assign far_addend    = subtract ? ~{2'b00, aligned} : {2'b00, aligned};
  assign far_sum       = 28'({2'b00, large_significand, 3'd0} + far_addend + 29'(subtract));
  assign far_sum_upper = 26'(({2'b00, large_significand, 3'd0} + far_addend + (subtract ? 29'd9 : 29'd16)) >> 3);
  assign far_sum_lower = 26'(({2'b00, large_significand, 3'd0} + far_addend + (subtract ? 29'd5 : 29'd8)) >> 2);

  // normalization case
  logic grown;
  logic shrunk;

  assign grown  = !subtract && far_sum[27];
  assign shrunk = subtract && !far_sum[26];

  // exponent candidates, ready before the sum
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_two;
  logic       up_overflow;
  logic       up_two_overflow;

  assign exponent_down   = large_exponent - 8'd1;
  assign exponent_up     = large_exponent + 8'd1;
  assign exponent_up_two = large_exponent + 8'd2;
  assign up_overflow     = (large_exponent >= 8'd254);
  assign up_two_overflow = (large_exponent >= 8'd253);

  // A carry out of rounding moves the exponent up by one.
  logic        far_round_up;
  logic        far_carry;
  logic [22:0] far_fraction;
  logic [7:0]  far_exponent;
  logic        far_overflow;

  always_comb begin
    if (grown) begin
      far_round_up = far_sum[3] && ((far_sum[2:0] != 3'd0) || far_sum[4]);
      far_carry    = far_round_up && far_sum_upper[28];
      far_fraction = far_round_up ? far_sum_upper[26:4] : far_sum[26:4];
      far_exponent = far_carry ? exponent_up_two : exponent_up;
      far_overflow = far_carry ? up_two_overflow : up_overflow;
    end else if (shrunk) begin
      far_round_up = far_sum[1] && (far_sum[0] || far_sum[2]);
      far_carry    = far_round_up && far_sum_lower[26];
      far_fraction = far_round_up ? far_sum_lower[24:2] : far_sum[24:2];
      far_exponent = far_carry ? large_exponent : exponent_down;
      far_overflow = 1'b0;
    end else begin
      far_round_up = far_sum[2] && ((far_sum[1:0] != 2'd0) || far_sum[3]);
      far_carry    = far_round_up && (subtract ? far_sum_upper[27] : far_sum_lower[27]);
      far_fraction = far_round_up ? (subtract ? far_sum_upper[25:3] : far_sum_lower[25:3]) : far_sum[25:3];
      far_exponent = far_carry ? exponent_up : large_exponent;
      far_overflow = far_carry && up_overflow;
    end
  end

  // ==========================================================================
  // Near path: subtraction with exponents at most one apart
  // ==========================================================================

  // Both orders are formed at once, one place above the significands, and the
  // one that matches the exponents and the sign of the difference is taken.
  logic [24:0] equal_a_minus_b;
  logic [23:0] equal_b_minus_a;
  logic [24:0] a_over_b;
  logic [24:0] b_over_a;
  logic [24:0] near_difference;
  logic        near_sign;

  assign equal_a_minus_b = {1'b0, a_significand} - {1'b0, b_significand};
  assign equal_b_minus_a = b_significand - a_significand;
  assign a_over_b        = {a_significand, 1'b0} - {1'b0, b_significand};
  assign b_over_a        = {b_significand, 1'b0} - {1'b0, a_significand};

  always_comb begin
    if (!distance_zero) begin
      near_difference = a_larger ? a_over_b : b_over_a;
      near_sign       = large_sign;
    end else if (equal_a_minus_b[24]) begin
      near_difference = {equal_b_minus_a[23:0], 1'b0};
      near_sign       = b_sign;
    end else begin
      near_difference = {equal_a_minus_b[23:0], 1'b0};
      near_sign       = a_sign;
    end
  end

  // Without cancellation (top bit set) the far path gives the result, so the
  // near path never rounds.
  logic        near_selected;
  logic [4:0]  near_leading;
  logic [22:0] near_normalized;
  logic [9:0]  near_exponent;
  logic        near_zero;
  logic        near_underflow;

  assign near_selected = subtract && (distance_zero || (distance_one && !near_difference[24]));

  always_comb begin
    near_leading = 5'd24;
    for (int position = 0; position < 24; position++) begin
      if (near_difference[position]) begin
        near_leading = 5'(23 - position);
      end
    end
  end

  assign near_normalized = 23'(near_difference[23:0] << near_leading);
  assign near_exponent   = {2'b00, large_exponent} - 10'd1 - {5'd0, near_leading};
  assign near_zero       = (near_difference == 25'd0);
  assign near_underflow  = near_exponent[9] || (near_exponent == 10'd0);

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    if (a_nan || b_nan || (a_infinite && b_infinite && subtract)) begin
      sum = 32'h7FC0_0000;
    end else if (a_infinite) begin
      sum = {a_sign, 8'hFF, 23'd0};
    end else if (b_infinite) begin
      sum = {b_sign, 8'hFF, 23'd0};
    end else if (a_zero && b_zero) begin
      sum = {a_sign && b_sign, 31'd0};
    end else if (a_zero) begin
      sum = b;
    end else if (b_zero) begin
      sum = a;
    end else if (near_selected) begin
      // Underflow is judged before rounding and keeps the exact value's sign.
      if (near_zero) begin
        sum = 32'd0;
      end else if (near_underflow) begin
        sum = {near_sign, 31'd0};
      end else begin
        sum = {near_sign, near_exponent[7:0], near_normalized};
      end
    end else if (far_overflow) begin
      sum = {large_sign, 8'hFF, 23'd0};
    end else begin
      sum = {large_sign, far_exponent, far_fraction};
    end
  end

endmodule
