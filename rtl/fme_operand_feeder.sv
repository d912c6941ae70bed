// ============================================================================
// fme_operand_feeder.sv : double-buffered operand staging for one tile
// ============================================================================

module fme_operand_feeder
  import fme_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Staging loads
  input  logic                          shadow_load,
  input  logic [25*OPERAND_BITS-1:0]    brick_data,
  input  logic                          charge_shift,
  input  logic [OPERAND_BITS-1:0]       charge,

  // Beat control from the coefficient path
  input  logic                          flip,
  input  logic                          feed_valid,
  input  logic [3:0]                    feed_step,
  input  logic                          feed_reflect,
  input  logic [5:0]                    feed_shift,

  // Tile ports
  output logic [LANES*OPERAND_BITS-1:0] op_data,
  output logic [2:0]                    op_flip,
  output logic [5:0]                    cfg_shift
);

  logic [24:0][OPERAND_BITS-1:0]    shadow;
  logic [24:0][OPERAND_BITS-1:0]    active;
  logic [STEPS-1:0][LANES-1:0][OPERAND_BITS-1:0] step_operands;
  logic [LANES-1:0][OPERAND_BITS-1:0] lane_select;
  logic                             shadow_clock;
  logic                             active_clock;
  logic                             output_clock;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  fme_clock_gate u_shadow_gate (
    .clk_in      (clk),
    .enable      (shadow_load | charge_shift | !rst_n),
    .test_enable (scan_en),
    .clk_out     (shadow_clock)
  );

  fme_clock_gate u_active_gate (
    .clk_in      (clk),
    .enable      (flip | !rst_n),
    .test_enable (scan_en),
    .clk_out     (active_clock)
  );

  fme_clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (feed_valid | !rst_n),
    .test_enable (scan_en),
    .clk_out     (output_clock)
  );

  // ==========================================================================
  // Staging buffers
  // ==========================================================================

  // Charges enter at element 24 and shift down, so charge 0 ends in element 0
  always_ff @(posedge shadow_clock) begin
    if (shadow_load)
      shadow <= brick_data;
    else
      shadow <= {charge, shadow[24:1]};
  end

  always_ff @(posedge active_clock)
    active <= shadow;

  // ==========================================================================
  // Lane select
  // ==========================================================================

  // Elements past 24 read as zero
  assign step_operands = (STEPS * LANES * OPERAND_BITS)'(active);

  always_comb begin
    lane_select = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (feed_step == 4'(step))
        lane_select = step_operands[step];
    end
  end

  always_ff @(posedge output_clock) begin
    op_data <= lane_select;
    op_flip <= feed_reflect ? 3'(TILE) : 3'd0;
    cfg_shift <= feed_shift;
  end

endmodule
