// ============================================================================
// fme_product_rows.sv : Q2.16 product plus rounding half, two rows
// ============================================================================

module fme_product_rows (
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic [33:0]        sum_row,
  output logic [33:0]        carry_row
);

  localparam int WIDTH         = 34;
  localparam int DIGITS        = 9;
  localparam int ROWS          = DIGITS + 1;
  localparam int MULTIPLE_BITS = 19;

  // The two rows add to multiplicand * multiplier + 2^15 modulo 2^34, which
  // holds every bit of the rounded Q2.16 product, bits 33 to 16.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(32768);
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (MULTIPLE_BITS - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = constant_row();

  logic [18:0]      multiplier_padded;
  logic [DIGITS-1:0] minus;
  logic [WIDTH-1:0] row [ROWS];

  // ==========================================================================
  // Booth digits and partial products
  // ==========================================================================

  assign multiplier_padded = {multiplier, 1'b0};

  // Each row's sign bit is inverted and its extension is replaced by the
  // constant row
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]               triple;
    logic                     one;
    logic                     two;
    logic [MULTIPLE_BITS-1:0] multiple;
    logic [MULTIPLE_BITS-1:0] partial;

    assign triple   = multiplier_padded[2*k +: 3];
    assign one      = triple[1] ^ triple[0];
    assign two      = (triple[2] ^ triple[1]) & ~one;
    assign minus[k] = triple[2];
    assign multiple = ({MULTIPLE_BITS{one}} & {multiplicand[17], multiplicand})
                    | ({MULTIPLE_BITS{two}} & {multiplicand, 1'b0});
    assign partial  = multiple ^ {MULTIPLE_BITS{minus[k]}};
    assign row[k]   = WIDTH'({~partial[MULTIPLE_BITS-1], partial[MULTIPLE_BITS-2:0]}) << (2 * k);
  end

  // Ones of the negated digits go in at the even bits below the constant
  always_comb begin
    row[DIGITS] = CONSTANT_ROW;
    for (int k = 0; k < DIGITS; k++) begin
      row[DIGITS][2*k] = minus[k];
    end
  end

  // ==========================================================================
  // Carry-save compression
  // ==========================================================================

  // Each level adds the rows three at a time, which takes ten rows to two in
  // five levels (10, 7, 5, 4, 3, 2)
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
