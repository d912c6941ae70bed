// ============================================================================
// fme_lane_multiplier.sv : Booth multiplier lane with reflection sign
// ============================================================================

module fme_lane_multiplier
  import fme_pkg::*;
(
  input  logic                    clk,
  input  logic [COEF_BITS-1:0]    coef,
  input  logic [2:0]              parity,
  input  logic [2:0]              reflection,
  input  logic [OPERAND_BITS-1:0] operand,
  output logic [PRODUCT_BITS-1:0] product
);

  localparam int DIGITS        = COEF_BITS / 2;
  localparam int ROWS          = DIGITS + 1;
  localparam int MULTIPLE_BITS = OPERAND_BITS + 1;

  // Constant row, minus the weight of every partial product's sign bit
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (PRODUCT_BITS'(1) << (MULTIPLE_BITS - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = sign_constant();

  logic                    negate;
  logic [COEF_BITS:0]      coef_padded;
  logic [DIGITS-1:0]       minus;
  logic [PRODUCT_BITS-1:0] row [ROWS];
  logic [PRODUCT_BITS-1:0] correction;

  logic [PRODUCT_BITS-1:0] level1_sum   [3];
  logic [PRODUCT_BITS-1:0] level1_carry [3];
  logic [PRODUCT_BITS-1:0] level2_sum   [2];
  logic [PRODUCT_BITS-1:0] level2_carry [2];
  logic [PRODUCT_BITS-1:0] level3_sum;
  logic [PRODUCT_BITS-1:0] level3_carry;
  logic [PRODUCT_BITS-1:0] level4_sum;
  logic [PRODUCT_BITS-1:0] level4_carry;

  logic [PRODUCT_BITS-1:0] stage1_sum;
  logic [PRODUCT_BITS-1:0] stage1_carry;
  logic [PRODUCT_BITS-1:0] stage1_correction;
  logic [PRODUCT_BITS-1:0] level5_sum;
  logic [PRODUCT_BITS-1:0] level5_carry;

  // ==========================================================================
  // T1: Booth digits and partial products
  // ==========================================================================

  // Reflection sign
  assign negate      = ^(parity & reflection);
  assign coef_padded = {coef, 1'b0};

  // Negating every digit negates the product, so the reflection costs one XOR on each digit's sign.
  // Each row's sign bit is inverted and its extension is replaced by the constant row.
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]               triple;
    logic                     one;
    logic                     two;
    logic [MULTIPLE_BITS-1:0] multiple;
    logic [MULTIPLE_BITS-1:0] partial;

    assign triple   = coef_padded[2*k +: 3];
    assign one      = triple[1] ^ triple[0];
    assign two      = (triple[2] ^ triple[1]) & ~one;
    assign minus[k] = triple[2] ^ negate;
    assign multiple = ({MULTIPLE_BITS{one}} & {operand[OPERAND_BITS-1], operand})
                    | ({MULTIPLE_BITS{two}} & {operand, 1'b0});
    assign partial  = multiple ^ {MULTIPLE_BITS{minus[k]}};
    assign row[k]   = PRODUCT_BITS'({~partial[MULTIPLE_BITS-1], partial[MULTIPLE_BITS-2:0]}) << (2 * k);
  end

  // Ones of the negated digits, at even bits below the constant
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = minus[k];
    end
  end

  assign row[DIGITS] = correction;

  // ==========================================================================
  // T1: carry-save compression of nine rows to two
  // ==========================================================================

  // Level 1
  for (genvar g = 0; g < 3; g++) begin : g_level1
    fme_carry_save_adder #(
      .WIDTH (PRODUCT_BITS)
    ) u_compress (
      .first_row  (row[3*g]),
      .second_row (row[3*g+1]),
      .third_row  (row[3*g+2]),
      .sum_row    (level1_sum[g]),
      .carry_row  (level1_carry[g])
    );
  end

  // Level 2
  fme_carry_save_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_level2_low (
    .first_row  (level1_sum[0]),
    .second_row (level1_carry[0]),
    .third_row  (level1_sum[1]),
    .sum_row    (level2_sum[0]),
    .carry_row  (level2_carry[0])
  );

  fme_carry_save_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_level2_high (
    .first_row  (level1_carry[1]),
    .second_row (level1_sum[2]),
    .third_row  (level1_carry[2]),
    .sum_row    (level2_sum[1]),
    .carry_row  (level2_carry[1])
  );

  // Level 3
  fme_carry_save_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_level3 (
    .first_row  (level2_sum[0]),
    .second_row (level2_carry[0]),
    .third_row  (level2_sum[1]),
    .sum_row    (level3_sum),
    .carry_row  (level3_carry)
  );

  // Level 4
  fme_carry_save_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_level4 (
    .first_row  (level3_sum),
    .second_row (level3_carry),
    .third_row  (level2_carry[1]),
    .sum_row    (level4_sum),
    .carry_row  (level4_carry)
  );

  // The sparse correction row is registered as it is, which takes fewer flops than a dense row
  always_ff @(posedge clk) begin
    stage1_sum        <= level4_sum;
    stage1_carry      <= level4_carry;
    stage1_correction <= correction;
  end

  // ==========================================================================
  // T2: last compression and product
  // ==========================================================================

  fme_carry_save_adder #(
    .WIDTH (PRODUCT_BITS)
  ) u_level5 (
    .first_row  (stage1_sum),
    .second_row (stage1_carry),
    .third_row  (stage1_correction),
    .sum_row    (level5_sum),
    .carry_row  (level5_carry)
  );

  always_ff @(posedge clk) begin
    product <= level5_sum + level5_carry;
  end

endmodule
