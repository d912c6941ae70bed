// ============================================================================
// fme_tile_hold.sv : tile clock enables held after each beat
// ============================================================================

module fme_tile_hold
  import fme_pkg::*;
#(
  parameter int HOLD = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TILES-1:0] beat,
  output logic [TILES-1:0] enable
);

  // Enough for a hold below 64 cycles
  localparam int COUNT_BITS = 6;

  logic [TILES-1:0][COUNT_BITS-1:0] remaining;
  logic [TILES-1:0]                 running;

  // A beat in the lane register keeps the tile clock running through the
  // tile pipeline, the drain of 25 locals and the write-back pipeline, so
  // wb_valid has fallen before the gate closes. The hold also starts at the
  // end of reset, so that the tile's own reset register sees the release
  // before its first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= {TILES{COUNT_BITS'(HOLD)}};
      running <= '1;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (beat[tile])
          remaining[tile] <= COUNT_BITS'(HOLD);
        else if (remaining[tile] != '0)
          remaining[tile] <= remaining[tile] - 1'b1;
        running[tile] <= beat[tile] || remaining[tile] > COUNT_BITS'(1);
      end
    end
  end

  assign enable = running | {TILES{!rst_n}};

endmodule
