// ============================================================================
// fme_writeback.sv : drain of the local registers with rounding
// ============================================================================

module fme_writeback
  import fme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                set_start,
  input  logic                set_end,
  input  logic [5:0]          start_shift,
  input  logic                drain_start,
  input  logic [SUM_BITS-1:0] read_value,
  output logic                drain_active,
  output logic [4:0]          drain_index,
  output logic                wb_valid,
  output logic [4:0]          wb_index,
  output logic [23:0]         wb_data,
  output logic                wb_sat
);

  localparam logic [4:0] LAST_COMPONENT = 5'd24;
  localparam int         RESULT_BITS    = 24;

  logic [5:0]           open_shift;
  logic [5:0]           drain_shift;

  logic                 read_valid;
  logic [4:0]           read_index;

  logic [SUM_BITS:0]    shifted;
  logic [SUM_BITS-1:0]  quotient;
  logic [SUM_BITS-2:0]  sticky_mask;
  logic                 sticky;
  logic                 round_up;
  logic                 upper_uniform;

  logic                 round_valid;
  logic [4:0]           round_index;
  logic [RESULT_BITS:0] round_low;
  logic                 round_sign;
  logic                 round_in_range;
  logic                 round_increment;

  logic [RESULT_BITS:0] rounded;
  logic                 saturate;

  // ==========================================================================
  // Shift of each target set
  // ==========================================================================

  // The next set can start before this one drains, so the drain keeps its own copy
  always_ff @(posedge clk) begin
    if (set_start) begin
      open_shift <= start_shift;
    end
    if (set_end) begin
      drain_shift <= open_shift;
    end
  end

  // ==========================================================================
  // Drain sequence, one local register per cycle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_index  <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_index  <= '0;
    end else if (drain_active) begin
      drain_active <= drain_index != LAST_COMPONENT;
      drain_index  <= drain_index + 5'd1;
    end
  end

  // Read register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
    end else begin
      read_valid <= drain_active;
      read_index <= drain_index;
    end
  end

  // ==========================================================================
  // Shift and round decision
  // ==========================================================================

  // The bit below the quotient is shifted along as the round bit
  assign shifted  = signed'({read_value, 1'b0}) >>> drain_shift;
  assign quotient = shifted[SUM_BITS:1];

  // Sticky bits lie below the round bit
  always_comb begin
    for (int i = 0; i < SUM_BITS - 1; i++) begin
      sticky_mask[i] = drain_shift > 6'(i + 1);
    end
  end

  assign sticky        = |(read_value[SUM_BITS-2:0] & sticky_mask);
  assign round_up      = shifted[0] && (sticky || quotient[0]);
  assign upper_uniform = &quotient[SUM_BITS-1:RESULT_BITS] || ~|quotient[SUM_BITS-1:RESULT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_index <= '0;
    end else begin
      round_valid <= read_valid;
      round_index <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    round_low       <= quotient[RESULT_BITS:0];
    round_sign      <= quotient[SUM_BITS-1];
    round_in_range  <= upper_uniform;
    round_increment <= round_up;
  end

  // ==========================================================================
  // Round increment and saturation
  // ==========================================================================

  // Bits 63 to 24 of the quotient are uniform here, so a 25-bit sum shows every overflow
  assign rounded  = round_low + (RESULT_BITS + 1)'(round_increment);
  assign saturate = !round_in_range || rounded[RESULT_BITS] != rounded[RESULT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_sat   <= 1'b0;
    end else begin
      wb_valid <= round_valid;
      wb_sat   <= round_valid && saturate;
    end
  end

  always_ff @(posedge clk) begin
    wb_index <= round_index;
    if (saturate) begin
      wb_data <= {round_sign, {(RESULT_BITS - 1){!round_sign}}};
    end else begin
      wb_data <= rounded[RESULT_BITS-1:0];
    end
  end

endmodule
