// ============================================================================
// fme_pkg.sv : engine constants, operator codes, component tables
// ============================================================================

package fme_pkg;

  // Sizing
  localparam int LANES = 5;
  localparam int STEPS = (25 + LANES - 1) / LANES;
  localparam int STEPS_PER_WORD = 128 / (21 * LANES);
  localparam int CLASS_WORDS = (25 * STEPS + STEPS_PER_WORD - 1) / STEPS_PER_WORD;
  localparam int TILES = 8;

  // Number formats
  localparam int OPERAND_BITS = 24;
  localparam int COEF_BITS = 18;
  localparam int PRODUCT_BITS = 42;
  localparam int SUM_BITS = 64;

  // Descriptor operations
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_P2M = 4'd1;
  localparam logic [3:0] OP_M2M = 4'd2;
  localparam logic [3:0] OP_M2L = 4'd3;
  localparam logic [3:0] OP_L2L = 4'd4;
  localparam logic [3:0] OP_L2P = 4'd5;

  // Multi-index of each component, {az, ay[2:0], ax[2:0]}
  function automatic logic [6:0] component_alpha(input logic [4:0] k);
    logic [6:0] alpha;
    case (k)
      5'd0: alpha = {1'b0, 3'd0, 3'd0};
      5'd1: alpha = {1'b0, 3'd0, 3'd1};
      5'd2: alpha = {1'b0, 3'd1, 3'd0};
      5'd3: alpha = {1'b1, 3'd0, 3'd0};
      5'd4: alpha = {1'b0, 3'd0, 3'd2};
      5'd5: alpha = {1'b0, 3'd1, 3'd1};
      5'd6: alpha = {1'b0, 3'd2, 3'd0};
      5'd7: alpha = {1'b1, 3'd0, 3'd1};
      5'd8: alpha = {1'b1, 3'd1, 3'd0};
      5'd9: alpha = {1'b0, 3'd0, 3'd3};
      5'd10: alpha = {1'b0, 3'd1, 3'd2};
      5'd11: alpha = {1'b0, 3'd2, 3'd1};
      5'd12: alpha = {1'b0, 3'd3, 3'd0};
      5'd13: alpha = {1'b1, 3'd0, 3'd2};
      5'd14: alpha = {1'b1, 3'd1, 3'd1};
      5'd15: alpha = {1'b1, 3'd2, 3'd0};
      5'd16: alpha = {1'b0, 3'd0, 3'd4};
      5'd17: alpha = {1'b0, 3'd1, 3'd3};
      5'd18: alpha = {1'b0, 3'd2, 3'd2};
      5'd19: alpha = {1'b0, 3'd3, 3'd1};
      5'd20: alpha = {1'b0, 3'd4, 3'd0};
      5'd21: alpha = {1'b1, 3'd0, 3'd3};
      5'd22: alpha = {1'b1, 3'd1, 3'd2};
      5'd23: alpha = {1'b1, 3'd2, 3'd1};
      5'd24: alpha = {1'b1, 3'd3, 3'd0};
      default: alpha = 7'd0;
    endcase
    return alpha;
  endfunction

  // Component number of a multi-index; valid only for order 4 or less and az below 2
  function automatic logic [4:0] component_number(input logic [2:0] ax, input logic [2:0] ay, input logic az);
    logic [4:0] order;
    logic [4:0] base;
    order = 5'(ax) + 5'(ay) + 5'(az);
    base = order * order;
    if (az)
      return base + order + 5'd1 + (order - 5'd1 - 5'(ax));
    return base + (order - 5'(ax));
  endfunction

endpackage
