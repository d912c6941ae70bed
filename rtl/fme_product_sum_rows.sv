// ============================================================================
// fme_product_sum_rows.sv : two Booth-coded Q2.16 products plus half, two rows
// ============================================================================

module fme_product_sum_rows (
  input  logic signed [17:0] first_multiplicand,
  input  logic [8:0][2:0]    first_digits,
  input  logic signed [17:0] second_multiplicand,
  input  logic [8:0][2:0]    second_digits,
  output logic [33:0]        sum_row,
  output logic [33:0]        carry_row
);

  localparam int WIDTH         = 34;
  localparam int DIGITS        = 9;
  localparam int ROWS          = 2 * DIGITS + 1;
  localparam int MULTIPLE_BITS = 19;

  // A digit is {minus, two, one} and weighs 4^k. The rows add to the sum of
  // both products plus 2^15 modulo 2^34, which holds every bit of the
  // rounded Q2.16 sum, bits 33 to 16. The constant stands for the sign
  // extension of every partial product.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(32768);
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(2) << (MULTIPLE_BITS - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = constant_row();

  logic [1:0][17:0]            multiplicand;
  logic [1:0][DIGITS-1:0][2:0] digits;
  logic [WIDTH-1:0]            row [ROWS];

  assign multiplicand = {second_multiplicand, first_multiplicand};
  assign digits       = {second_digits, first_digits};

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each row's sign bit is inverted and its extension is replaced by the
  // constant row. A negated digit adds its one at bit 2k: the top row of a
  // product is clear below bit 16 and takes the ones of the eight digits
  // below it.
  for (genvar product = 0; product < 2; product++) begin : g_product
    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [MULTIPLE_BITS-1:0] multiple;
      logic [MULTIPLE_BITS-1:0] partial;
      logic [WIDTH-1:0]         shifted;

      assign multiple = ({MULTIPLE_BITS{digits[product][k][0]}} & {multiplicand[product][17], multiplicand[product]})
                      | ({MULTIPLE_BITS{digits[product][k][1]}} & {multiplicand[product], 1'b0});
      assign partial  = multiple ^ {MULTIPLE_BITS{digits[product][k][2]}};
      assign shifted  = WIDTH'({~partial[MULTIPLE_BITS-1], partial[MULTIPLE_BITS-2:0]}) << (2 * k);

      if (k == DIGITS - 1) begin : g_top
        always_comb begin
          row[DIGITS * product + k] = shifted;
          for (int lower = 0; lower < DIGITS - 1; lower++) begin
            row[DIGITS * product + k][2*lower] = digits[product][lower][2];
          end
        end
      end else begin : g_lower
        assign row[DIGITS * product + k] = shifted;
      end
    end
  end

  // The ones of both top digits go in at bit 16, where the constant is clear
  always_comb begin
    row[2 * DIGITS] = CONSTANT_ROW;
    row[2 * DIGITS][16] = digits[0][DIGITS-1][2] ^ digits[1][DIGITS-1][2];
    row[2 * DIGITS][17] = digits[0][DIGITS-1][2] & digits[1][DIGITS-1][2];
  end

  // ==========================================================================
  // Carry-save compression
  // ==========================================================================

  // Each level adds the rows three at a time, which takes nineteen rows to
  // two in six levels (19, 13, 9, 6, 4, 3, 2)
  always_comb begin
    logic [WIDTH-1:0] level [ROWS];
    logic [WIDTH-1:0] next  [ROWS];

    level = row;
    next  = row;
    for (int count = ROWS; count > 2; count = count - count / 3) begin
      for (int g = 0; g < count / 3; g++) begin
        next[2*g]   = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                     | (level[3*g+1] & level[3*g+2])) << 1;
      end
      for (int r = 3 * (count / 3); r < count; r++) begin
        next[r - count / 3] = level[r];
      end
      level = next;
    end
    sum_row   = level[0];
    carry_row = level[1];
  end

endmodule
