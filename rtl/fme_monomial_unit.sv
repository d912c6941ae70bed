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
  logic signed [17:0] pair_product;
  logic signed [17:0] pair_hold;
  logic signed [17:0] pair_z;
  logic [2:0]         pair_parity;
  logic signed [17:0] monomial;

  // Selected powers
  always_ff @(posedge clk_select) begin
    select_x      <= power_x;
    select_y      <= power_y;
    select_z      <= power_z;
    select_parity <= parity;
  end

  // First product, x by y
  fme_fixed_multiply u_pair (
    .multiplicand (select_x),
    .multiplier   (select_y),
    .product      (pair_product)
  );

  always_ff @(posedge clk_pair) begin
    pair_hold   <= pair_product;
    pair_z      <= select_z;
    pair_parity <= select_parity;
  end

  // Second product, by z
  fme_fixed_multiply u_monomial (
    .multiplicand (pair_hold),
    .multiplier   (pair_z),
    .product      (monomial)
  );

  always_ff @(posedge clk_result) begin
    coefficient        <= monomial;
    coefficient_parity <= pair_parity;
  end

endmodule
