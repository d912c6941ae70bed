// ============================================================================
// fme_monomial_unit.sv : one lane of traceless coefficient products
// ============================================================================

module fme_monomial_unit (
  input  logic               clk_select,
  input  logic               clk_pair,
  input  logic               clk_term,
  input  logic               clk_result,
  input  logic signed [17:0] first_x,
  input  logic signed [17:0] first_y,
  input  logic signed [17:0] second_x,
  input  logic signed [17:0] second_y,
  input  logic signed [17:0] second_extra,
  input  logic signed [17:0] scale_z,
  input  logic signed [17:0] power_z_plus_two,
  input  logic signed [17:0] power_z_plus_four,
  input  logic [1:0]         weight,
  input  logic               z_negative,
  input  logic [2:0]         parity,
  output logic signed [17:0] coefficient,
  output logic [2:0]         coefficient_parity
);

  // Selected powers
  logic [1:0][17:0]   select_x;
  logic [1:0][17:0]   select_y;
  logic signed [17:0] select_extra;
  logic signed [17:0] select_scale;
  logic signed [17:0] select_z_plus_two;
  logic signed [17:0] select_z_plus_four;
  logic [1:0]         select_weight;
  logic               select_z_negative;
  logic [2:0]         select_parity;

  always_ff @(posedge clk_select) begin
    select_x           <= {second_x, first_x};
    select_y           <= {second_y, first_y};
    select_extra       <= second_extra;
    select_scale       <= scale_z;
    select_z_plus_two  <= power_z_plus_two;
    select_z_plus_four <= power_z_plus_four;
    select_weight      <= weight;
    select_z_negative  <= z_negative;
    select_parity      <= parity;
  end

  // ==========================================================================
  // Products of the x and y powers
  // ==========================================================================

  // Product 0 gives s0, product 1 the product of s1
  logic [1:0][25:0] pair_sum;
  logic [1:0][25:0] pair_carry;
  logic [1:0]       pair_round;

  // The pair registers hold each product's rows from bit 8 up, with the
  // carry out of the bits below. The low columns hold few partial products,
  // so their carry is ready early, and the rounding at bit 16 waits for the
  // next stage.
  for (genvar product = 0; product < 2; product++) begin : g_pair
    logic [33:0] sum_row;
    logic [33:0] carry_row;
    logic [8:0]  low;

    fme_product_rows u_rows (
      .multiplicand (select_x[product]),
      .multiplier   (select_y[product]),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    assign low = {1'b0, sum_row[7:0]} + {1'b0, carry_row[7:0]};

    always_ff @(posedge clk_pair) begin
      pair_sum[product]   <= sum_row[33:8];
      pair_carry[product] <= carry_row[33:8];
      pair_round[product] <= low[8];
    end
  end

  logic signed [17:0] pair_extra;
  logic signed [17:0] pair_scale;
  logic signed [17:0] pair_z_plus_two;
  logic signed [17:0] pair_weighted;
  logic               pair_z_negative;
  logic [2:0]         pair_parity;

  // w P(c + 4), where w is 0, 1 or 2
  always_ff @(posedge clk_pair) begin
    pair_extra      <= select_extra;
    pair_scale      <= select_scale;
    pair_z_plus_two <= select_z_plus_two;
    pair_weighted   <= (select_z_plus_four & {18{select_weight[0]}})
                     | ((select_z_plus_four << 1) & {18{select_weight[1]}});
    pair_z_negative <= select_z_negative;
    pair_parity     <= select_parity;
  end

  // ==========================================================================
  // Rounded x y sums and Booth digits of the z factors
  // ==========================================================================

  // Booth digits {minus, two, one}. A negated product inverts the sign of
  // every digit.
  function automatic logic [8:0][2:0] booth_digits(input logic [17:0] multiplier, input logic negate);
    logic [18:0]     padded;
    logic [2:0]      triple;
    logic [8:0][2:0] digits;

    padded = {multiplier, 1'b0};
    for (int k = 0; k < 9; k++) begin
      triple = padded[2*k +: 3];
      digits[k][0] = triple[1] ^ triple[0];
      digits[k][1] = (triple[2] ^ triple[1]) & ~(triple[1] ^ triple[0]);
      digits[k][2] = triple[2] ^ negate;
    end
    return digits;
  endfunction

  // The first term is s0 + w P(c + 4), taken by P(1) for c = 1 and by one
  // otherwise. P(c) is 0 for c = -1, so s0 drops out there. The second term
  // is s1, taken by -P(c + 2). The rows are added below bit 8, so s0, s1 and
  // both terms come from bits 25:8 of each sum.
  logic [25:0]        keep;
  logic [25:0]        first_total;
  logic [25:0]        second_total;
  logic signed [17:0] term_first;
  logic signed [17:0] term_second;
  logic [8:0][2:0]    term_first_digits;
  logic [8:0][2:0]    term_second_digits;
  logic [2:0]         term_parity;

  assign keep = {26{!pair_z_negative}};
  assign first_total = (pair_sum[0] & keep) + (pair_carry[0] & keep) + 26'(pair_round[0] & keep[0])
                     + {pair_weighted, 8'b0};
  assign second_total = pair_sum[1] + pair_carry[1] + 26'(pair_round[1]) + {pair_extra, 8'b0};

  always_ff @(posedge clk_term) begin
    term_first         <= first_total[25:8];
    term_second        <= second_total[25:8];
    term_first_digits  <= booth_digits(pair_scale, 1'b0);
    term_second_digits <= booth_digits(pair_z_plus_two, 1'b1);
    term_parity        <= pair_parity;
  end

  // ==========================================================================
  // Products by the z powers
  // ==========================================================================

  logic [33:0] result_sum_row;
  logic [33:0] result_carry_row;
  logic [33:1] result_sum;
  logic [33:1] result_carry;
  logic [33:1] result_total;

  fme_product_sum_rows u_products (
    .first_multiplicand  (term_first),
    .first_digits        (term_first_digits),
    .second_multiplicand (term_second),
    .second_digits       (term_second_digits),
    .sum_row             (result_sum_row),
    .carry_row           (result_carry_row)
  );

  // The sum stays in two rows across the result register and is added and
  // rounded on the way to the lane select. Bit 0 of the carry row is always
  // 0, so bit 0 of the sum row carries into nothing and has no flop.
  always_ff @(posedge clk_result) begin
    result_sum         <= result_sum_row[33:1];
    result_carry       <= result_carry_row[33:1];
    coefficient_parity <= term_parity;
  end

  assign result_total = result_sum + result_carry;
  assign coefficient  = result_total[33:16];

endmodule
