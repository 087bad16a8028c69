// ============================================================================
// fp_mul_lane.sv
// Two-stage FP32 multiply lane with gated stages
// ============================================================================

module fp_mul_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_ZERO     = 2'd1;
  localparam logic [1:0] CLASS_INFINITE = 2'd2;
  localparam logic [1:0] CLASS_NAN      = 2'd3;

  // ==========================================================================
  // Stage 1: partial products and exponent
  // ==========================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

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

  assign a_zero     = (a_exponent == 8'd0);
  assign b_zero     = (b_exponent == 8'd0);
  assign a_infinite = (a_exponent == 8'd255) && (a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'd255) && (b[22:0] == 23'd0);
  assign a_nan      = (a_exponent == 8'd255) && (a[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'd255) && (b[22:0] != 23'd0);

  logic [1:0] input_class;

  always_comb begin
    if (a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite)) begin
      input_class = CLASS_NAN;
    end else if (a_infinite || b_infinite) begin
      input_class = CLASS_INFINITE;
    end else if (a_zero || b_zero) begin
      input_class = CLASS_ZERO;
    end else begin
      input_class = CLASS_FINITE;
    end
  end

  // The significand product is split by the upper and lower halves of b.
  // Both halves are reduced in this stage and added in the next.
  logic [35:0] upper_product;
  logic [35:0] lower_product;

  assign upper_product = 36'(a_significand) * 36'(b_significand[23:12]);
  assign lower_product = 36'(a_significand) * 36'(b_significand[11:0]);

  // stage 1 registers
  logic        stage1_clk;
  logic        stage1_valid;
  logic        stage1_sign;
  logic [9:0]  stage1_exponent;
  logic [1:0]  stage1_class;
  logic [35:0] stage1_upper;
  logic [35:0] stage1_lower;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  // stage1_exponent holds ea + eb - 127 as a signed value
  always_ff @(posedge stage1_clk) begin
    stage1_sign     <= a[31] ^ b[31];
    stage1_exponent <= {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
    stage1_class    <= input_class;
    stage1_upper    <= upper_product;
    stage1_lower    <= lower_product;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  // ==========================================================================
  // Stage 2: final add, normalization, rounding and special cases
  // ==========================================================================

  logic [47:0] full_product;

  assign full_product = {stage1_upper, 12'd0} + {12'd0, stage1_lower};

  // normalize
  logic        upper;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic [9:0]  exponent;

  assign upper      = full_product[47];
  assign fraction   = upper ? full_product[46:24] : full_product[45:23];
  assign round_bit  = upper ? full_product[23] : full_product[22];
  assign sticky_bit = upper ? (full_product[22:0] != 23'd0) : (full_product[21:0] != 22'd0);
  assign exponent   = stage1_exponent + 10'(upper);

  // Underflow is judged on the exponent before rounding, so a product just
  // below 2^-126 is zero even where rounding would reach 2^-126.
  logic        round_up;
  logic [32:0] rounded;
  logic        underflow;
  logic        overflow;

  assign round_up  = round_bit && (sticky_bit || fraction[0]);
  assign rounded   = {exponent, fraction} + 33'(round_up);
  assign underflow = exponent[9] || (exponent == 10'd0);
  assign overflow  = !rounded[32] && (rounded[32:23] >= 10'd255);

  // stage 2 registers
  logic        stage2_clk;
  logic        stage2_valid;
  logic [31:0] stage2_product;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    case (stage1_class)
      CLASS_NAN: begin
        stage2_product <= 32'h7FC0_0000;
      end
      CLASS_INFINITE: begin
        stage2_product <= {stage1_sign, 8'hFF, 23'd0};
      end
      CLASS_ZERO: begin
        stage2_product <= {stage1_sign, 31'd0};
      end
      default: begin
        if (underflow) begin
          stage2_product <= {stage1_sign, 31'd0};
        end else if (overflow) begin
          stage2_product <= {stage1_sign, 8'hFF, 23'd0};
        end else begin
          stage2_product <= {stage1_sign, rounded[30:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  assign out_valid = stage2_valid;
  assign product   = stage2_product;

endmodule
