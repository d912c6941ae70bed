// ============================================================================
// fme_coefficient_path.sv : operator store read, lane select, distribution
// ============================================================================

module fme_coefficient_path
  import fme_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Step command, second stage
  input  logic                               step_valid,
  input  logic [TILES-1:0]                   step_tiles,
  input  logic                               step_first,
  input  logic                               step_last,
  input  logic                               step_start,
  input  logic                               step_end,
  input  logic [4:0]                         step_index,
  input  logic [3:0]                         step_step,
  input  logic [2:0]                         step_sign,
  input  logic [1:0]                         step_slot,
  input  logic [7:0]                         step_address,
  input  logic [1:0]                         step_position,
  input  logic                               step_generator,
  input  logic                               step_release,
  input  logic                               step_reflect,
  input  logic [5:0]                         step_shift,

  // Operator store
  output logic [2:0]                         opstore_read,
  output logic [7:0]                         opstore_address,
  input  logic [2:0][127:0]                  opstore_data,
  output logic [2:0]                         slot_release,

  // Monomial generator result
  input  logic [LANES*COEF_BITS-1:0]         gen_coef,
  input  logic [LANES*3-1:0]                 gen_parity,

  // Operand feeders
  output logic [TILES-1:0]                   feed_flip,
  output logic [TILES-1:0]                   feed_valid,
  output logic [3:0]                         feed_step,
  output logic                               feed_reflect,
  output logic [5:0]                         feed_shift,

  // Tile broadcast, one register per column
  output logic [TILES-1:0]                   bc_valid,
  output logic [3:0]                         bc_first,
  output logic [3:0]                         bc_last,
  output logic [3:0]                         bc_start,
  output logic [3:0]                         bc_end,
  output logic [3:0][4:0]                    bc_index,
  output logic [3:0][LANES*COEF_BITS-1:0]    bc_coef,
  output logic [3:0][LANES*3-1:0]            bc_parity,
  output logic [3:0][2:0]                    bc_sign
);

  localparam int LANE_BITS = LANES * (COEF_BITS + 3);

  // Read stage, loaded at edge -1
  logic [TILES-1:0]             read_tiles;
  logic                         read_first;
  logic                         read_last;
  logic                         read_start;
  logic                         read_end;
  logic [4:0]                   read_index;
  logic [3:0]                   read_step;
  logic [2:0]                   read_sign;
  logic [1:0]                   read_position;
  logic                         read_generator;
  logic                         read_release;
  logic                         read_reflect;
  logic [5:0]                   read_shift;

  // Sample stage, loaded at edge 0 with the store's read
  logic [TILES-1:0]             sample_tiles;
  logic [2:0]                   sample_slot;
  logic                         sample_first;
  logic                         sample_last;
  logic                         sample_start;
  logic                         sample_end;
  logic [4:0]                   sample_index;
  logic [3:0]                   sample_step;
  logic [2:0]                   sample_sign;
  logic [1:0]                   sample_position;
  logic                         sample_generator;
  logic                         sample_reflect;
  logic [5:0]                   sample_shift;

  // Window stage, edge 1
  logic [127:0]                 window;
  logic [TILES-1:0]             window_tiles;
  logic                         window_first;
  logic                         window_last;
  logic                         window_start;
  logic                         window_end;
  logic [4:0]                   window_index;
  logic [3:0]                   window_step;
  logic [2:0]                   window_sign;
  logic [1:0]                   window_position;
  logic                         window_generator;
  logic                         window_reflect;
  logic [5:0]                   window_shift;
  logic                         window_clock;

  // Lane stage, edge 2
  logic [LANES*COEF_BITS-1:0]   lane_coef;
  logic [LANES*3-1:0]           lane_parity;
  logic [LANE_BITS-1:0]         store_lanes;
  logic [TILES-1:0]             lane_tiles;
  logic                         lane_first;
  logic                         lane_last;
  logic                         lane_start;
  logic                         lane_end;
  logic [4:0]                   lane_index;
  logic [2:0]                   lane_sign;
  logic                         lane_clock;

  // Distribution stage, edge 3
  logic [3:0]                   column_clock;

  // ==========================================================================
  // Lane extraction
  // ==========================================================================

  // Word of the slot that was read, from one-hot slot bits
  function automatic logic [127:0] slot_word(input logic [2:0][127:0] data, input logic [2:0] slot);
    logic [127:0] word;
    word = '0;
    for (int k = 0; k < 3; k++)
      word = word | (data[k] & {128{slot[k]}});
    return word;
  endfunction

  // Step at position q of a word, regrouped as parity above coefficients
  function automatic logic [LANE_BITS-1:0] word_lanes(input logic [127:0] word, input logic [1:0] position);
    logic [LANE_BITS-1:0] packed_step;
    logic [LANE_BITS-1:0] lanes;
    packed_step = '0;
    for (int q = 0; q < STEPS_PER_WORD; q++) begin
      if (position == 2'(q))
        packed_step = word[LANE_BITS*q +: LANE_BITS];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lanes[COEF_BITS*lane +: COEF_BITS] = packed_step[(COEF_BITS+3)*lane +: COEF_BITS];
      lanes[LANES*COEF_BITS + 3*lane +: 3] = packed_step[(COEF_BITS+3)*lane + COEF_BITS +: 3];
    end
    return lanes;
  endfunction

  // ==========================================================================
  // Read stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tiles <= '0;
      opstore_read <= '0;
      read_release <= 1'b0;
    end else begin
      read_tiles <= step_valid ? step_tiles : '0;
      for (int k = 0; k < 3; k++)
        opstore_read[k] <= step_valid && !step_generator && step_slot == 2'(k);
      read_release <= step_valid && step_release;
    end
  end

  always_ff @(posedge clk) begin
    opstore_address <= step_address;
    read_first <= step_first;
    read_last <= step_last;
    read_start <= step_start;
    read_end <= step_end;
    read_index <= step_index;
    read_step <= step_step;
    read_sign <= step_sign;
    read_position <= step_position;
    read_generator <= step_generator;
    read_reflect <= step_reflect;
    read_shift <= step_shift;
  end

  // A slot is released with the read of its class's last step
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_release <= '0;
    else
      slot_release <= read_release ? opstore_read : 3'd0;
  end

  // ==========================================================================
  // Sample stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_tiles <= '0;
      sample_slot <= '0;
    end else begin
      sample_tiles <= read_tiles;
      sample_slot <= opstore_read;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= read_first;
    sample_last <= read_last;
    sample_start <= read_start;
    sample_end <= read_end;
    sample_index <= read_index;
    sample_step <= read_step;
    sample_sign <= read_sign;
    sample_position <= read_position;
    sample_generator <= read_generator;
    sample_reflect <= read_reflect;
    sample_shift <= read_shift;
  end

  // ==========================================================================
  // Window stage
  // ==========================================================================

  fme_clock_gate u_window_gate (
    .clk_in      (clk),
    .enable      ((|sample_slot) | !rst_n),
    .test_enable (scan_en),
    .clk_out     (window_clock)
  );

  always_ff @(posedge window_clock)
    window <= slot_word(opstore_data, sample_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_tiles <= '0;
      feed_flip <= '0;
    end else begin
      window_tiles <= sample_tiles;
      feed_flip <= (sample_first && sample_index == 5'd0) ? sample_tiles : '0;
    end
  end

  always_ff @(posedge clk) begin
    window_first <= sample_first;
    window_last <= sample_last;
    window_start <= sample_start;
    window_end <= sample_end;
    window_index <= sample_index;
    window_step <= sample_step;
    window_sign <= sample_sign;
    window_position <= sample_position;
    window_generator <= sample_generator;
    window_reflect <= sample_reflect;
    window_shift <= sample_shift;
  end

  // ==========================================================================
  // Lane stage
  // ==========================================================================

  fme_clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      ((|window_tiles) | !rst_n),
    .test_enable (scan_en),
    .clk_out     (lane_clock)
  );

  assign store_lanes = word_lanes(window, window_position);

  always_ff @(posedge lane_clock) begin
    if (window_generator) begin
      lane_coef <= gen_coef;
      lane_parity <= gen_parity;
    end else begin
      lane_coef <= store_lanes[LANES*COEF_BITS-1:0];
      lane_parity <= store_lanes[LANE_BITS-1:LANES*COEF_BITS];
    end
    lane_first <= window_first;
    lane_last <= window_last;
    lane_start <= window_start;
    lane_end <= window_end;
    lane_index <= window_index;
    lane_sign <= window_sign;
    feed_step <= window_step;
    feed_reflect <= window_reflect;
    feed_shift <= window_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_tiles <= '0;
    else
      lane_tiles <= window_tiles;
  end

  assign feed_valid = lane_tiles;

  // ==========================================================================
  // Distribution stage
  // ==========================================================================

  for (genvar column = 0; column < 4; column++) begin : g_column

    fme_clock_gate u_column_gate (
      .clk_in      (clk),
      .enable      (lane_tiles[column] | lane_tiles[column+4] | !rst_n),
      .test_enable (scan_en),
      .clk_out     (column_clock[column])
    );

    logic                       first;
    logic                       last;
    logic                       start;
    logic                       finish;
    logic [4:0]                 index;
    logic [LANES*COEF_BITS-1:0] coef;
    logic [LANES*3-1:0]         parity;
    logic [2:0]                 sign;
    logic [1:0]                 valid;

    always_ff @(posedge column_clock[column]) begin
      first <= lane_first;
      last <= lane_last;
      start <= lane_start;
      finish <= lane_end;
      index <= lane_index;
      coef <= lane_coef;
      parity <= lane_parity;
      sign <= lane_sign;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= '0;
      else
        valid <= {lane_tiles[column+4], lane_tiles[column]};
    end

    assign bc_first[column] = first;
    assign bc_last[column] = last;
    assign bc_start[column] = start;
    assign bc_end[column] = finish;
    assign bc_index[column] = index;
    assign bc_coef[column] = coef;
    assign bc_parity[column] = parity;
    assign bc_sign[column] = sign;
    assign bc_valid[column] = valid[0];
    assign bc_valid[column+4] = valid[1];

  end

  // ==========================================================================
  // Broadcast depth
  // ==========================================================================

  // The store samples a read at edge 0 and the beat must be in the column
  // register from edge 3, so the tile input register takes it at edge 4.
  // The checks start four edges after reset, since the reset empties the
  // pipeline whatever the read ports held during it.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_depth

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {$past(rst_n, 4), $past(rst_n, 3), $past(rst_n, 2), $past(rst_n, 1)} === 4'b1111 |->
        bc_valid[tile] == $past(read_tiles[tile], 4));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      {$past(rst_n, 4), $past(rst_n, 3), $past(rst_n, 2), $past(rst_n, 1)} === 4'b1111 &&
        $past(read_tiles[tile] && !read_generator, 4) |->
        {bc_parity[tile % 4], bc_coef[tile % 4]} ==
          $past(word_lanes(slot_word(opstore_data, sample_slot), sample_position), 3));

  end

endmodule
