// ============================================================================
// fme_monomial_powers.sv : powers one to four of a vector
// ============================================================================

module fme_monomial_powers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Vector in
  input  logic              vec_valid,
  input  logic [4:0]        vec_slot,
  input  logic [23:0]       vec_x,
  input  logic [23:0]       vec_y,
  input  logic [23:0]       vec_z,
  output logic              vec_ready,
  output logic              idle,

  // Table write, power n at index n - 1
  output logic              write_enable,
  output logic [4:0]        write_slot,
  output logic [3:0][17:0]  write_x,
  output logic [3:0][17:0]  write_y,
  output logic [3:0][17:0]  write_z
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_SQUARE = 3'd1;
  localparam logic [2:0] PHASE_CUBE   = 3'd2;
  localparam logic [2:0] PHASE_FOURTH = 3'd3;
  localparam logic [2:0] PHASE_WRITE  = 3'd4;

  localparam logic signed [17:0] THIRD = 18'sd21845;

  // Q1.23 to Q2.16, rounded
  function automatic logic signed [17:0] round_position(input logic signed [23:0] value);
    logic signed [24:0] sum;
    sum = 25'(value) + 25'sd64;
    return 18'(sum >>> 7);
  endfunction

  // ==========================================================================
  // Incoming vector
  // ==========================================================================

  logic               incoming_valid;
  logic [4:0]         incoming_slot;
  logic signed [17:0] incoming_x;
  logic signed [17:0] incoming_y;
  logic signed [17:0] incoming_z;
  logic               take;
  logic               start;
  logic               incoming_clock;
  logic [2:0]         phase;

  assign vec_ready = rst_n && !incoming_valid;
  assign take = vec_valid && vec_ready;
  assign start = incoming_valid && (phase == PHASE_IDLE || phase == PHASE_WRITE);
  assign idle = !incoming_valid && phase == PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n)
      incoming_valid <= 1'b0;
    else if (take)
      incoming_valid <= 1'b1;
    else if (start)
      incoming_valid <= 1'b0;
  end

  fme_clock_gate u_incoming_gate (
    .clk_in      (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .clk_out     (incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    if (!rst_n) begin
      incoming_slot <= '0;
      incoming_x    <= '0;
      incoming_y    <= '0;
      incoming_z    <= '0;
    end else begin
      incoming_slot <= vec_slot;
      incoming_x    <= round_position(vec_x);
      incoming_y    <= round_position(vec_y);
      incoming_z    <= round_position(vec_z);
    end
  end

  // ==========================================================================
  // Phase sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= PHASE_IDLE;
    else if (start)
      phase <= PHASE_SQUARE;
    else if (phase == PHASE_WRITE)
      phase <= PHASE_IDLE;
    else if (phase != PHASE_IDLE)
      phase <= phase + 3'd1;
  end

  // ==========================================================================
  // Powers of x, y and z
  // ==========================================================================

  logic               load_clock;
  logic               run_clock;
  logic               square_clock;
  logic               cube_clock;
  logic               running;
  logic [4:0]         slot;
  logic signed [17:0] first_x;
  logic signed [17:0] first_y;
  logic signed [17:0] first_z;
  logic signed [17:0] chain_x;
  logic signed [17:0] chain_y;
  logic signed [17:0] chain_z;
  logic signed [17:0] factor_x;
  logic signed [17:0] factor_y;
  logic signed [17:0] factor_z;
  logic signed [17:0] square_x;
  logic signed [17:0] square_y;
  logic signed [17:0] square_z;
  logic signed [17:0] cube_x;
  logic signed [17:0] cube_y;
  logic signed [17:0] cube_z;
  logic signed [17:0] product_x;
  logic signed [17:0] product_y;
  logic signed [17:0] product_z;
  logic signed [17:0] third_x;
  logic signed [17:0] third_y;
  logic signed [17:0] third_z;

  assign running = phase == PHASE_SQUARE || phase == PHASE_CUBE || phase == PHASE_FOURTH;

  fme_clock_gate u_load_gate (
    .clk_in      (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .clk_out     (load_clock)
  );

  fme_clock_gate u_run_gate (
    .clk_in      (clk),
    .enable      (start || running || !rst_n),
    .test_enable (scan_en),
    .clk_out     (run_clock)
  );

  fme_clock_gate u_square_gate (
    .clk_in      (clk),
    .enable      (phase == PHASE_CUBE || !rst_n),
    .test_enable (scan_en),
    .clk_out     (square_clock)
  );

  fme_clock_gate u_cube_gate (
    .clk_in      (clk),
    .enable      (phase == PHASE_FOURTH || !rst_n),
    .test_enable (scan_en),
    .clk_out     (cube_clock)
  );

  // One multiplier for each axis, used once a phase
  fme_fixed_multiply u_multiply_x (
    .multiplicand (chain_x),
    .multiplier   (factor_x),
    .product      (product_x)
  );

  fme_fixed_multiply u_multiply_y (
    .multiplicand (chain_y),
    .multiplier   (factor_y),
    .product      (product_y)
  );

  fme_fixed_multiply u_multiply_z (
    .multiplicand (chain_z),
    .multiplier   (factor_z),
    .product      (product_z)
  );

  fme_fixed_multiply u_third_x (
    .multiplicand (first_x),
    .multiplier   (THIRD),
    .product      (third_x)
  );

  fme_fixed_multiply u_third_y (
    .multiplicand (first_y),
    .multiplier   (THIRD),
    .product      (third_y)
  );

  fme_fixed_multiply u_third_z (
    .multiplicand (first_z),
    .multiplier   (THIRD),
    .product      (third_z)
  );

  // First powers and slot
  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      slot    <= '0;
      first_x <= '0;
      first_y <= '0;
      first_z <= '0;
    end else begin
      slot    <= incoming_slot;
      first_x <= incoming_x;
      first_y <= incoming_y;
      first_z <= incoming_z;
    end
  end

  // Product chain and its factors u/2, u/3, u/4
  always_ff @(posedge run_clock) begin
    if (!rst_n) begin
      chain_x  <= '0;
      chain_y  <= '0;
      chain_z  <= '0;
      factor_x <= '0;
      factor_y <= '0;
      factor_z <= '0;
    end else if (start) begin
      chain_x  <= incoming_x;
      chain_y  <= incoming_y;
      chain_z  <= incoming_z;
      factor_x <= 18'((incoming_x + 18'sd1) >>> 1);
      factor_y <= 18'((incoming_y + 18'sd1) >>> 1);
      factor_z <= 18'((incoming_z + 18'sd1) >>> 1);
    end else begin
      chain_x <= product_x;
      chain_y <= product_y;
      chain_z <= product_z;
      if (phase == PHASE_SQUARE) begin
        factor_x <= third_x;
        factor_y <= third_y;
        factor_z <= third_z;
      end else begin
        factor_x <= 18'((first_x + 18'sd2) >>> 2);
        factor_y <= 18'((first_y + 18'sd2) >>> 2);
        factor_z <= 18'((first_z + 18'sd2) >>> 2);
      end
    end
  end

  always_ff @(posedge square_clock) begin
    if (!rst_n) begin
      square_x <= '0;
      square_y <= '0;
      square_z <= '0;
    end else begin
      square_x <= chain_x;
      square_y <= chain_y;
      square_z <= chain_z;
    end
  end

  always_ff @(posedge cube_clock) begin
    if (!rst_n) begin
      cube_x <= '0;
      cube_y <= '0;
      cube_z <= '0;
    end else begin
      cube_x <= chain_x;
      cube_y <= chain_y;
      cube_z <= chain_z;
    end
  end

  // ==========================================================================
  // Table write
  // ==========================================================================

  assign write_enable = phase == PHASE_WRITE;
  assign write_slot = slot;
  assign write_x = {chain_x, cube_x, square_x, first_x};
  assign write_y = {chain_y, cube_y, square_y, first_y};
  assign write_z = {chain_z, cube_z, square_z, first_z};

endmodule
