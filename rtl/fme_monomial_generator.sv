// ============================================================================
// fme_monomial_generator.sv : monomial coefficients for shift and particle operators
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
  logic [17:0]      write_z;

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

  // z keeps its first power only, since az is at most 1 in every component
  logic [3:0][17:0] table_x [SLOTS];
  logic [3:0][17:0] table_y [SLOTS];
  logic [17:0]      table_z [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clock;
    logic [3:0][17:0] slot_x;
    logic [3:0][17:0] slot_y;
    logic [17:0]      slot_z;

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
  // Request decode
  // ==========================================================================

  logic                  request_taken;
  logic                  decode_own;
  logic [STEPS-1:0]      decode_entry;
  logic [LANES-1:0]      decode_bank;
  logic [LANES-1:0][4:0] decode_select_x;
  logic [LANES-1:0][4:0] decode_select_y;
  logic [LANES-1:0][1:0] decode_select_z;
  logic [LANES-1:0][2:0] decode_parity;

  assign request_taken = req_valid && (req_op == OP_M2M || req_op == OP_L2L || req_op == OP_P2M || req_op == OP_L2P);

  // Slot j (L2P) or 0 (M2M, L2L) for all lanes, or slot LANES s + l for lane l (P2M)
  always_comb begin
    decode_own = req_op == OP_P2M;
    for (int entry = 0; entry < STEPS; entry++) begin
      if (req_op == OP_P2M)
        decode_entry[entry] = req_step == 4'(entry);
      else if (req_op == OP_L2P)
        decode_entry[entry] = 32'(req_index) / LANES == entry;
      else
        decode_entry[entry] = entry == 0;
    end
    for (int bank = 0; bank < LANES; bank++) begin
      if (req_op == OP_L2P)
        decode_bank[bank] = 32'(req_index) % LANES == bank;
      else if (req_op == OP_P2M)
        decode_bank[bank] = 1'b0;
      else
        decode_bank[bank] = bank == 0;
    end
  end

  // Multi-index of each lane's monomial
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    logic [6:0] element;
    logic [6:0] alpha_i;
    logic [6:0] alpha_j;
    logic [3:0] beta_x;
    logic [3:0] beta_y;
    logic [3:0] beta_z;
    logic       zero;

    assign element = 7'(LANES) * 7'(req_step) + 7'(lane);
    assign alpha_i = component_alpha(element[4:0]);
    assign alpha_j = component_alpha(req_index);

    always_comb begin
      case (req_op)
        OP_M2M: begin
          beta_x = {1'b0, alpha_j[2:0]} - {1'b0, alpha_i[2:0]};
          beta_y = {1'b0, alpha_j[5:3]} - {1'b0, alpha_i[5:3]};
          beta_z = {3'b0, alpha_j[6]} - {3'b0, alpha_i[6]};
        end
        OP_L2L: begin
          beta_x = {1'b0, alpha_i[2:0]} - {1'b0, alpha_j[2:0]};
          beta_y = {1'b0, alpha_i[5:3]} - {1'b0, alpha_j[5:3]};
          beta_z = {3'b0, alpha_i[6]} - {3'b0, alpha_j[6]};
        end
        OP_P2M: begin
          beta_x = {1'b0, alpha_j[2:0]};
          beta_y = {1'b0, alpha_j[5:3]};
          beta_z = {3'b0, alpha_j[6]};
        end
        default: begin
          beta_x = {1'b0, alpha_i[2:0]} - {3'b0, req_pass == 2'd1};
          beta_y = {1'b0, alpha_i[5:3]} - {3'b0, req_pass == 2'd2};
          beta_z = {3'b0, alpha_i[6]} - {3'b0, req_pass == 2'd3};
        end
      endcase

      // A negative element, or an element past 24, selects no power, and
      // a zero factor makes the monomial exactly 0
      zero = element > 7'd24;
      for (int power = 0; power < 5; power++) begin
        decode_select_x[lane][power] = !zero && beta_x == 4'(power);
        decode_select_y[lane][power] = beta_y == 4'(power);
      end
      decode_select_z[lane][0] = beta_z == 4'd0;
      decode_select_z[lane][1] = beta_z == 4'd1;
      decode_parity[lane] = {beta_z[0], beta_y[0], beta_x[0]};
    end
  end

  // ==========================================================================
  // Pipeline clocks
  // ==========================================================================

  logic decode_clock;
  logic select_clock;
  logic pair_clock;
  logic result_clock;
  logic decode_valid;
  logic select_valid;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      select_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      decode_valid <= request_taken;
      select_valid <= decode_valid;
      pair_valid   <= select_valid;
    end
  end

  fme_clock_gate u_decode_gate (
    .clk_in      (clk),
    .enable      (request_taken || !rst_n),
    .test_enable (scan_en),
    .clk_out     (decode_clock)
  );

  fme_clock_gate u_select_gate (
    .clk_in      (clk),
    .enable      (decode_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (select_clock)
  );

  fme_clock_gate u_pair_gate (
    .clk_in      (clk),
    .enable      (select_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (pair_clock)
  );

  fme_clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (pair_valid || !rst_n),
    .test_enable (scan_en),
    .clk_out     (result_clock)
  );

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic                  own;
  logic [STEPS-1:0]      entry;
  logic [LANES-1:0]      bank;
  logic [LANES-1:0][4:0] select_x;
  logic [LANES-1:0][4:0] select_y;
  logic [LANES-1:0][1:0] select_z;
  logic [LANES-1:0][2:0] parity;

  always_ff @(posedge decode_clock) begin
    if (!rst_n) begin
      own      <= 1'b0;
      entry    <= '0;
      bank     <= '0;
      select_x <= '0;
      select_y <= '0;
      select_z <= '0;
      parity   <= '0;
    end else begin
      own      <= decode_own;
      entry    <= decode_entry;
      bank     <= decode_bank;
      select_x <= decode_select_x;
      select_y <= decode_select_y;
      select_z <= decode_select_z;
      parity   <= decode_parity;
    end
  end

  // ==========================================================================
  // Table read
  // ==========================================================================

  // Bank b holds slots b + LANES k, so lane l of P2M reads bank l alone
  logic [3:0][17:0] bank_x [LANES];
  logic [3:0][17:0] bank_y [LANES];
  logic [17:0]      bank_z [LANES];
  logic [3:0][17:0] common_x;
  logic [3:0][17:0] common_y;
  logic [17:0]      common_z;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_x[b] = '0;
      bank_y[b] = '0;
      bank_z[b] = '0;
      for (int k = 0; k < STEPS; k++) begin
        if (b + LANES * k < SLOTS) begin
          bank_x[b] = bank_x[b] | (table_x[b + LANES * k] & {72{entry[k]}});
          bank_y[b] = bank_y[b] | (table_y[b + LANES * k] & {72{entry[k]}});
          bank_z[b] = bank_z[b] | (table_z[b + LANES * k] & {18{entry[k]}});
        end
      end
    end

    common_x = '0;
    common_y = '0;
    common_z = '0;
    for (int b = 0; b < LANES; b++) begin
      common_x = common_x | (bank_x[b] & {72{bank[b]}});
      common_y = common_y | (bank_y[b] & {72{bank[b]}});
      common_z = common_z | (bank_z[b] & {18{bank[b]}});
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][17:0]   powers_x;
    logic [3:0][17:0]   powers_y;
    logic [17:0]        power_z;
    logic signed [17:0] factor_x;
    logic signed [17:0] factor_y;
    logic signed [17:0] factor_z;

    always_comb begin
      powers_x = common_x | (bank_x[lane] & {72{own}});
      powers_y = common_y | (bank_y[lane] & {72{own}});
      power_z = common_z | (bank_z[lane] & {18{own}});

      factor_x = ONE & {18{select_x[lane][0]}};
      factor_y = ONE & {18{select_y[lane][0]}};
      for (int power = 1; power < 5; power++) begin
        factor_x = factor_x | (powers_x[power - 1] & {18{select_x[lane][power]}});
        factor_y = factor_y | (powers_y[power - 1] & {18{select_y[lane][power]}});
      end
      factor_z = (ONE & {18{select_z[lane][0]}}) | (power_z & {18{select_z[lane][1]}});
    end

    fme_monomial_unit u_unit (
      .clk_select         (select_clock),
      .clk_pair           (pair_clock),
      .clk_result         (result_clock),
      .power_x            (factor_x),
      .power_y            (factor_y),
      .power_z            (factor_z),
      .parity             (parity[lane]),
      .coefficient        (gen_coef[18 * lane +: 18]),
      .coefficient_parity (gen_parity[3 * lane +: 3])
    );
  end

endmodule
