// ============================================================================
// fme_fixed_multiply.sv : rounded product of two Q2.16 values
// ============================================================================

module fme_fixed_multiply (
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [17:0] product
);

  localparam logic signed [35:0] HALF = 36'sd32768;

  logic signed [35:0] full_product;

  // Round half up, keep Q2.16
  assign full_product = multiplicand * multiplier + HALF;
  assign product = 18'(full_product >>> 16);

endmodule
