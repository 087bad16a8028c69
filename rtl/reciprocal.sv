// ============================================================================
// reciprocal.sv
// FP32 reciprocal by seed table and one Newton step
// ============================================================================

module reciprocal (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // ==========================================================================
  // Seed table
  // ==========================================================================

  typedef logic [511:0][11:0] seed_array_t;

  // Each entry is 2^22 / (1025 + 2i) rounded half up, built as constants so
  // that synthesis turns the lookup into logic.
  function automatic seed_array_t build_seed_array();
    seed_array_t seeds;
    for (int index = 0; index < 512; index++) begin
      seeds[index] = 12'((((1 << 23) / (1025 + 2 * index)) + 1) / 2);
    end
    return seeds;
  endfunction

  localparam seed_array_t SEEDS = build_seed_array();

  // ==========================================================================
  // Stage 1: table and first product
  // ==========================================================================

  logic        operand_sign;
  logic [7:0]  operand_exponent;
  logic [22:0] operand_fraction;
  logic [11:0] seed;
  logic [25:0] truncated_product;

  assign operand_sign     = operand[31];
  assign operand_exponent = operand[30:23];
  assign operand_fraction = operand[22:0];

  assign seed              = SEEDS[operand_fraction[22:14]];
  assign truncated_product = 26'((36'({1'b1, operand_fraction}) * 36'(seed)) >> 10);

  // input classes
  logic input_zero;
  logic input_infinite;
  logic input_nan;
  logic input_power;

  assign input_zero     = (operand_exponent == 8'd0);
  assign input_infinite = (operand_exponent == 8'd255) && (operand_fraction == 23'd0);
  assign input_nan      = (operand_exponent == 8'd255) && (operand_fraction != 23'd0);
  assign input_power    = (operand_fraction == 23'd0);

  logic        stage1_sign;
  logic [8:0]  stage1_exponent;
  logic [11:0] stage1_seed;
  logic [25:0] stage1_truncated;
  logic        stage1_zero;
  logic        stage1_infinite;
  logic        stage1_nan;
  logic        stage1_power;

  // stage1_exponent holds 253 - e as a signed value
  always_ff @(posedge clk) begin
    stage1_sign      <= operand_sign;
    stage1_exponent  <= 9'd253 - {1'b0, operand_exponent};
    stage1_seed      <= seed;
    stage1_truncated <= truncated_product;
    stage1_zero      <= input_zero;
    stage1_infinite  <= input_infinite;
    stage1_nan       <= input_nan;
    stage1_power     <= input_power;
  end

  // ==========================================================================
  // Stage 2: correction, second product, normalization and rounding
  // ==========================================================================

  // Y0 * (2^26 - Pt) written as one difference, so that synthesis builds a
  // single adder tree with the correction folded in.
  logic [36:0] second_product;

  assign second_product = 37'({stage1_seed, 26'd0} - 38'(stage1_seed) * 38'(stage1_truncated));

  // normalize
  logic        upper;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic [8:0]  exponent;

  assign upper      = second_product[36];
  assign fraction   = upper ? second_product[35:13] : second_product[34:12];
  assign round_bit  = upper ? second_product[12] : second_product[11];
  assign sticky_bit = upper ? (second_product[11:0] != 12'd0) : (second_product[10:0] != 11'd0);
  assign exponent   = upper ? stage1_exponent : stage1_exponent - 9'd1;

  // A carry out of the fraction moves into the exponent field.
  logic        round_up;
  logic [30:0] rounded;
  logic        underflow;

  assign round_up  = round_bit && (sticky_bit || fraction[0]);
  assign rounded   = {exponent[7:0], fraction} + 31'(round_up);
  assign underflow = exponent[8] || (exponent == 9'd0);

  // exact power of two
  logic [8:0] power_exponent;
  logic       power_underflow;

  assign power_exponent  = stage1_exponent + 9'd1;
  assign power_underflow = power_exponent[8] || (power_exponent == 9'd0);

  // result select
  logic [31:0] stage2_result;

  always_ff @(posedge clk) begin
    if (stage1_nan) begin
      stage2_result <= 32'h7FC0_0000;
    end else if (stage1_zero) begin
      stage2_result <= {stage1_sign, 8'hFF, 23'd0};
    end else if (stage1_infinite) begin
      stage2_result <= {stage1_sign, 31'd0};
    end else if (stage1_power) begin
      stage2_result <= power_underflow ? {stage1_sign, 31'd0} : {stage1_sign, power_exponent[7:0], 23'd0};
    end else begin
      stage2_result <= underflow ? {stage1_sign, 31'd0} : {stage1_sign, rounded};
    end
  end

  assign result = stage2_result;

endmodule
