// ============================================================================
// fme_reduction_tree.sv : sum of the lane products
// ============================================================================

module fme_reduction_tree
  import fme_pkg::*;
#(
  parameter int SUM_WIDTH = PRODUCT_BITS + 3
) (
  input  logic                            clk,
  input  logic [LANES*PRODUCT_BITS-1:0]   products,
  output logic [SUM_WIDTH-1:0]            sum
);

  logic [SUM_WIDTH-1:0] extended      [LANES];
  logic [SUM_WIDTH-1:0] partial_sum   [LANES-1];
  logic [SUM_WIDTH-1:0] partial_carry [LANES-1];

  // Sign extension
  for (genvar l = 0; l < LANES; l++) begin : g_extend
    logic [PRODUCT_BITS-1:0] product;

    assign product     = products[l*PRODUCT_BITS +: PRODUCT_BITS];
    assign extended[l] = {{(SUM_WIDTH - PRODUCT_BITS){product[PRODUCT_BITS-1]}}, product};
  end

  // Carry-save chain, as deep as a tree for up to five lanes
  assign partial_sum[0]   = extended[0];
  assign partial_carry[0] = extended[1];

  for (genvar k = 0; k < LANES - 2; k++) begin : g_compress
    fme_carry_save_adder #(
      .WIDTH (SUM_WIDTH)
    ) u_compress (
      .first_row  (extended[k+2]),
      .second_row (partial_sum[k]),
      .third_row  (partial_carry[k]),
      .sum_row    (partial_sum[k+1]),
      .carry_row  (partial_carry[k+1])
    );
  end

  // T3 register
  always_ff @(posedge clk) begin
    sum <= partial_sum[LANES-2] + partial_carry[LANES-2];
  end

endmodule
