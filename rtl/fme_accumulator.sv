// ============================================================================
// fme_accumulator.sv : single-cycle 64-bit accumulate loop
// ============================================================================

module fme_accumulator
  import fme_pkg::*;
#(
  parameter int ADDEND_WIDTH = PRODUCT_BITS + 3
) (
  input  logic                    clk,
  input  logic                    hold_select,
  input  logic                    seed_select,
  input  logic [SUM_BITS-1:0]     seed,
  input  logic [ADDEND_WIDTH-1:0] addend,
  output logic [SUM_BITS-1:0]     total
);

  logic [SUM_BITS-1:0] accumulator;
  logic [SUM_BITS-1:0] base;
  logic [SUM_BITS-1:0] addend_extended;

  // Both selects low give a zero seed, so the select stays one AND-OR level in the loop
  assign base            = ({SUM_BITS{hold_select}} & accumulator) | ({SUM_BITS{seed_select}} & seed);
  assign addend_extended = {{(SUM_BITS - ADDEND_WIDTH){addend[ADDEND_WIDTH-1]}}, addend};
  assign total           = base + addend_extended;

  // T4 register
  always_ff @(posedge clk) begin
    accumulator <= total;
  end

endmodule
