// ============================================================================
// fme_monomial_generator.sv : traceless coefficients for shift and particle operators
// ============================================================================

module fme_monomial_generator
  import fme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Vector load
  input  logic                   vec_valid,
  input  logic [4:0]             vec_slot,
  input  logic [23:0]            vec_x,
  input  logic [23:0]            vec_y,
  input  logic [23:0]            vec_z,
  output logic                   vec_ready,
  output logic                   table_idle,

  // Request
  input  logic                   req_valid,
  input  logic [3:0]             req_op,
  input  logic [1:0]             req_pass,
  input  logic [4:0]             req_index,
  input  logic [3:0]             req_step,

  // Result, four cycles after the request
  output logic [LANES*18-1:0]    gen_coef,
  output logic [LANES*3-1:0]     gen_parity
);

  localparam int SLOTS = 25;
  localparam logic signed [17:0] ONE = 18'sd65536;

  // ==========================================================================
  // Powers of the vectors
  // ==========================================================================

  logic             write_enable;
  logic [4:0]       write_slot;
  logic [3:0][17:0] write_x;
  logic [3:0][17:0] write_y;
  logic [3:0][17:0] write_z;

  fme_monomial_powers u_powers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .vec_valid    (vec_valid),
    .vec_slot     (vec_slot),
    .vec_x        (vec_x),
    .vec_y        (vec_y),
    .vec_z        (vec_z),
    .vec_ready    (vec_ready),
    .idle         (table_idle),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_x      (write_x),
    .write_y      (write_y),
    .write_z      (write_z)
  );

  // ==========================================================================
  // Vector table
  // ==========================================================================

  logic [3:0][17:0] table_x [SLOTS];
  logic [3:0][17:0] table_y [SLOTS];
  logic [3:0][17:0] table_z [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clock;
    logic [3:0][17:0] slot_x;
    logic [3:0][17:0] slot_y;
    logic [3:0][17:0] slot_z;

    fme_clock_gate u_slot_gate (
      .clk_in      (clk),
      .enable      ((write_enable && write_slot == 5'(slot)) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_x <= write_x;
      slot_y <= write_y;
      slot_z <= write_z;
    end

    assign table_x[slot] = slot_x;
    assign table_y[slot] = slot_y;
    assign table_z[slot] = slot_z;
  end

  // ==========================================================================
  // Pipeline clocks
  // ==========================================================================

  logic request_taken;
  logic select_clock;
  logic pair_clock;
  logic term_clock;
  logic result_clock;
  logic select_valid;
  logic pair_valid;
  logic term_valid;

  assign request_taken = req_valid && (req_op == OP_M2M || req_op == OP_L2L || req_op == OP_P2M || req_op == OP_L2P);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      pair_valid   <= 1'b0;
      term_valid   <= 1'b0;
    end else begin
      select_valid <= request_taken;
      pair_valid   <= select_valid;
      term_valid   <= pair_valid;
    end
  end

  fme_clock_gate u_select_gate (
    .clk_in      (clk),
    .enable      (request_taken || !rst_n),
    .test_enable (scan_en),
    .clk_out     (select_clock)
  );

  fme_clock_gate u_pair_gate (
    .clk_in      (clk),
    .enable      (select_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (pair_clock)
  );

  fme_clock_gate u_term_gate (
    .clk_in      (clk),
    .enable      (pair_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (term_clock)
  );

  fme_clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (term_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (result_clock)
  );

  // ==========================================================================
  // Table read
  // ==========================================================================

  // All lanes read slot j (L2P) or slot 0 (M2M, L2L), and lane l of P2M
  // reads slot LANES s + l alone
  logic [SLOTS-1:0] common_hot;
  logic [STEPS-1:0] own_hot;
  logic [3:0][17:0] common_x;
  logic [3:0][17:0] common_y;
  logic [3:0][17:0] common_z;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (req_op == OP_L2P)
        common_hot[slot] = req_index == 5'(slot);
      else
        common_hot[slot] = slot == 0 && req_op != OP_P2M;
    end
    for (int k = 0; k < STEPS; k++) begin
      own_hot[k] = req_op == OP_P2M && req_step == 4'(k);
    end

    common_x = '0;
    common_y = '0;
    common_z = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      common_x = common_x | (table_x[slot] & {72{common_hot[slot]}});
      common_y = common_y | (table_y[slot] & {72{common_hot[slot]}});
      common_z = common_z | (table_z[slot] & {72{common_hot[slot]}});
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]         element;
    logic [6:0]         alpha_i;
    logic [6:0]         alpha_j;
    logic [6:0]         target;
    logic [6:0]         delta;
    logic [3:0]         index_x;
    logic [3:0]         index_y;
    logic [3:0]         index_z;
    logic               reduce_x;
    logic [3:0]         second_index_x;
    logic [3:0]         second_index_y;
    logic               zero;
    logic [4:0]         select_first_x;
    logic [4:0]         select_first_y;
    logic [2:0]         select_second_x;
    logic [2:0]         select_second_y;
    logic               select_extra;
    logic [1:0]         weight;
    logic               z_negative;
    logic               z_positive;
    logic [2:0]         parity;
    logic [3:0][17:0]   powers_x;
    logic [3:0][17:0]   powers_y;
    logic [3:0][17:0]   powers_z;
    logic signed [17:0] first_x;
    logic signed [17:0] first_y;
    logic signed [17:0] second_x;
    logic signed [17:0] second_y;
    logic signed [17:0] second_extra;
    logic signed [17:0] scale_z;
    logic signed [17:0] power_z_plus_two;
    logic signed [17:0] power_z_plus_four;

    // (a, b, c) = t - delta of element i = LANES s + l, {z, y[2:0], x[2:0]}
    assign element = 7'(LANES) * 7'(req_step) + 7'(lane);
    assign alpha_i = component_alpha(element[4:0]);
    assign alpha_j = component_alpha(req_index);

    always_comb begin
      case (req_op)
        OP_M2M: begin
          target = alpha_j;
          delta  = alpha_i;
        end
        OP_L2L: begin
          target = alpha_i;
          delta  = alpha_j;
        end
        OP_P2M: begin
          target = alpha_j;
          delta  = '0;
        end
        default: begin
          target = alpha_i;
          delta  = {req_pass == 2'd3, 2'b0, req_pass == 2'd2, 2'b0, req_pass == 2'd1};
        end
      endcase

      index_x = {1'b0, target[2:0]} - {1'b0, delta[2:0]};
      index_y = {1'b0, target[5:3]} - {1'b0, delta[5:3]};
      index_z = {3'b0, target[6]} - {3'b0, delta[6]};
    end

    // s1 has one product, P(a - 2) P(b) for a of 2 or more, else P(a) P(b - 2).
    // Since a + b is at most 4, both are nonzero only at (2, 2), where the
    // other one is P(2, ux) exactly and is added as it is.
    always_comb begin
      reduce_x = !index_x[3] && index_x[2:1] != 2'b00;
      second_index_x = reduce_x ? index_x - 4'd2 : index_x;
      second_index_y = reduce_x ? index_y : index_y - 4'd2;
    end

    // A negative index selects no power, and an element past 24 selects no
    // x power, which makes every x y product exactly 0
    always_comb begin
      zero = element > 7'd24;
      for (int power = 0; power < 5; power++) begin
        select_first_x[power] = !zero && index_x == 4'(power);
        select_first_y[power] = index_y == 4'(power);
      end
      for (int power = 0; power < 3; power++) begin
        select_second_x[power] = !zero && second_index_x == 4'(power);
        select_second_y[power] = second_index_y == 4'(power);
      end
      select_extra = !zero && index_x == 4'd2 && index_y == 4'd2;

      // Weight of the z^4 term
      weight = 2'd0;
      if (select_extra)
        weight = 2'd2;
      else if (!zero && ((index_x == 4'd4 && index_y == 4'd0) || (index_x == 4'd0 && index_y == 4'd4)))
        weight = 2'd1;

      z_negative = index_z == 4'hf;
      z_positive = index_z == 4'd1;
      parity = zero ? 3'b000 : {index_z[0], index_y[0], index_x[0]};
    end

    // Powers one to four of the lane's vector, and the factors they give
    always_comb begin
      powers_x = common_x;
      powers_y = common_y;
      powers_z = common_z;
      for (int k = 0; k < STEPS; k++) begin
        if (lane + LANES * k < SLOTS) begin
          powers_x = powers_x | (table_x[lane + LANES * k] & {72{own_hot[k]}});
          powers_y = powers_y | (table_y[lane + LANES * k] & {72{own_hot[k]}});
          powers_z = powers_z | (table_z[lane + LANES * k] & {72{own_hot[k]}});
        end
      end

      first_x = ONE & {18{select_first_x[0]}};
      first_y = ONE & {18{select_first_y[0]}};
      for (int power = 1; power < 5; power++) begin
        first_x = first_x | (powers_x[power - 1] & {18{select_first_x[power]}});
        first_y = first_y | (powers_y[power - 1] & {18{select_first_y[power]}});
      end

      second_x = ONE & {18{select_second_x[0]}};
      second_y = ONE & {18{select_second_y[0]}};
      for (int power = 1; power < 3; power++) begin
        second_x = second_x | (powers_x[power - 1] & {18{select_second_x[power]}});
        second_y = second_y | (powers_y[power - 1] & {18{select_second_y[power]}});
      end
      second_extra = powers_x[1] & {18{select_extra}};

      // P(c) for c = 1, else one; P(c + 2); P(c + 4) for c below 1, else 0
      scale_z = z_positive ? powers_z[0] : ONE;
      power_z_plus_two = z_negative ? powers_z[0] : (z_positive ? powers_z[2] : powers_z[1]);
      power_z_plus_four = (powers_z[2] & {18{z_negative}}) | (powers_z[3] & {18{index_z == 4'd0}});
    end

    fme_monomial_unit u_unit (
      .clk_select         (select_clock),
      .clk_pair           (pair_clock),
      .clk_term           (term_clock),
      .clk_result         (result_clock),
      .first_x            (first_x),
      .first_y            (first_y),
      .second_x           (second_x),
      .second_y           (second_y),
      .second_extra       (second_extra),
      .scale_z            (scale_z),
      .power_z_plus_two   (power_z_plus_two),
      .power_z_plus_four  (power_z_plus_four),
      .weight             (weight),
      .z_negative         (z_negative),
      .parity             (parity),
      .coefficient        (gen_coef[18 * lane +: 18]),
      .coefficient_parity (gen_parity[3 * lane +: 3])
    );
  end

endmodule
