// ============================================================================
// fme_monomial_unit.sv : one lane of monomial products
// ============================================================================

module fme_monomial_unit (
  input  logic               clk_select,
  input  logic               clk_pair,
  input  logic               clk_result,
  input  logic signed [17:0] power_x,
  input  logic signed [17:0] power_y,
  input  logic signed [17:0] power_z,
  input  logic [2:0]         parity,
  output logic signed [17:0] coefficient,
  output logic [2:0]         coefficient_parity
);

  logic signed [17:0] select_x;
  logic signed [17:0] select_y;
  logic signed [17:0] select_z;
  logic [2:0]         select_parity;
  logic [33:0]        pair_sum_row;
  logic [33:0]        pair_carry_row;
  logic [16:0]        pair_low;
  logic [17:0]        pair_sum;
  logic [17:0]        pair_carry;
  logic               pair_round;
  logic signed [17:0] pair_z;
  logic [2:0]         pair_parity;
  logic signed [17:0] pair_product;
  logic [33:0]        result_sum_row;
  logic [33:0]        result_carry_row;
  logic [33:1]        result_sum;
  logic [33:1]        result_carry;
  logic [33:1]        result_total;

  // Selected powers
  always_ff @(posedge clk_select) begin
    select_x      <= power_x;
    select_y      <= power_y;
    select_z      <= power_z;
    select_parity <= parity;
  end

  // ==========================================================================
  // First product, x by y
  // ==========================================================================

  fme_product_rows u_pair (
    .multiplicand (select_x),
    .multiplier   (select_y),
    .sum_row      (pair_sum_row),
    .carry_row    (pair_carry_row)
  );

  // The pair registers hold the rows above the rounding point and the
  // carry out of the bits below it
  assign pair_low = {1'b0, pair_sum_row[15:0]} + {1'b0, pair_carry_row[15:0]};

  always_ff @(posedge clk_pair) begin
    pair_sum    <= pair_sum_row[33:16];
    pair_carry  <= pair_carry_row[33:16];
    pair_round  <= pair_low[16];
    pair_z      <= select_z;
    pair_parity <= select_parity;
  end

  // Rounded x y in Q2.16
  assign pair_product = pair_sum + pair_carry + 18'(pair_round);

  // ==========================================================================
  // Second product, by z
  // ==========================================================================

  fme_product_rows u_monomial (
    .multiplicand (pair_product),
    .multiplier   (pair_z),
    .sum_row      (result_sum_row),
    .carry_row    (result_carry_row)
  );

  // The product stays in two rows across the result register and is added
  // and rounded on the way to the lane select. Bit 0 of the carry row is
  // always 0, so bit 0 of the sum row carries into nothing and has no flop.
  always_ff @(posedge clk_result) begin
    result_sum         <= result_sum_row[33:1];
    result_carry       <= result_carry_row[33:1];
    coefficient_parity <= pair_parity;
  end

  assign result_total = result_sum + result_carry;
  assign coefficient  = result_total[33:16];

endmodule
