// ============================================================================
// fme_carry_save_adder.sv : three rows to sum and carry rows
// ============================================================================

module fme_carry_save_adder #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] first_row,
  input  logic [WIDTH-1:0] second_row,
  input  logic [WIDTH-1:0] third_row,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  logic [WIDTH-1:0] majority;

  assign sum_row  = first_row ^ second_row ^ third_row;
  assign majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);

  // The carry out of the top bit is dropped, so rows add modulo 2^WIDTH
  assign carry_row = majority << 1;

endmodule
