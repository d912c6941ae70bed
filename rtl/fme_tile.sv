// ============================================================================
// fme_tile.sv : contraction tile, lanes to local registers
// ============================================================================

module fme_tile
  import fme_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          bc_valid,
  input  logic                          bc_first,
  input  logic                          bc_last,
  input  logic                          bc_start,
  input  logic                          bc_end,
  input  logic [4:0]                    bc_index,
  input  logic [LANES*COEF_BITS-1:0]    bc_coef,
  input  logic [LANES*3-1:0]            bc_parity,
  input  logic [2:0]                    bc_sign,
  input  logic [LANES*OPERAND_BITS-1:0] op_data,
  input  logic [2:0]                    op_flip,
  input  logic [5:0]                    cfg_shift,
  output logic                          wb_valid,
  output logic [4:0]                    wb_index,
  output logic [23:0]                   wb_data,
  output logic                          wb_sat,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  localparam int         TREE_BITS      = PRODUCT_BITS + 3;
  localparam logic [4:0] LAST_COMPONENT = 5'd24;

  // Tile input registers
  logic                          rst_n_q;
  logic                          valid_t0;
  logic                          first_t0;
  logic                          last_t0;
  logic                          start_t0;
  logic                          end_t0;
  logic [4:0]                    index_t0;
  logic [LANES*COEF_BITS-1:0]    coef_t0;
  logic [LANES*3-1:0]            parity_t0;
  logic [2:0]                    sign_t0;
  logic [LANES*OPERAND_BITS-1:0] operand_t0;
  logic [2:0]                    flip_t0;
  logic [5:0]                    shift_t0;

  // Beat control
  logic                          first_translation;
  logic                          zero_seed_t0;
  logic                          translation_done_t0;
  logic [2:0]                    reflection_t0;

  logic                          first_t1;
  logic                          last_t1;
  logic                          end_t1;
  logic                          zero_t1;
  logic [4:0]                    index_t1;
  logic                          first_t2;
  logic                          last_t2;
  logic                          end_t2;
  logic                          zero_t2;
  logic [4:0]                    index_t2;
  logic                          hold_select_t3;
  logic                          seed_select_t3;
  logic                          write_t3;
  logic                          end_t3;
  logic [4:0]                    index_t3;

  // Datapath
  logic [LANES*PRODUCT_BITS-1:0] product_t2;
  logic [TREE_BITS-1:0]          sum_t3;
  logic [SUM_BITS-1:0]           total;
  logic [4:0]                    read_index;
  logic [SUM_BITS-1:0]           read_value;
  logic                          drain_active;
  logic [4:0]                    drain_index;

  // ==========================================================================
  // Tile input registers (T0)
  // ==========================================================================

  // The reset is registered like every other input, so the tile leaves reset one cycle after rst_n rises
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_t0 <= 1'b0;
      first_t0 <= 1'b0;
      last_t0  <= 1'b0;
      start_t0 <= 1'b0;
      end_t0   <= 1'b0;
      index_t0 <= '0;
    end else begin
      valid_t0 <= bc_valid;
      first_t0 <= bc_first;
      last_t0  <= bc_last;
      start_t0 <= bc_start;
      end_t0   <= bc_end;
      index_t0 <= bc_index;
    end
  end

  always_ff @(posedge clk) begin
    coef_t0    <= bc_coef;
    parity_t0  <= bc_parity;
    sign_t0    <= bc_sign;
    operand_t0 <= op_data;
    flip_t0    <= op_flip;
    shift_t0   <= cfg_shift;
  end

  // ==========================================================================
  // Beat control pipeline
  // ==========================================================================

  // Zero seed from the start beat to the end of the set's first translation
  assign zero_seed_t0        = start_t0 || first_translation;
  assign translation_done_t0 = last_t0 && index_t0 == LAST_COMPONENT;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      first_translation <= 1'b0;
    end else if (valid_t0) begin
      first_translation <= zero_seed_t0 && !translation_done_t0;
    end
  end

  // T1 and T2
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      first_t1 <= 1'b0;
      last_t1  <= 1'b0;
      end_t1   <= 1'b0;
      zero_t1  <= 1'b0;
      index_t1 <= '0;
      first_t2 <= 1'b0;
      last_t2  <= 1'b0;
      end_t2   <= 1'b0;
      zero_t2  <= 1'b0;
      index_t2 <= '0;
    end else begin
      first_t1 <= valid_t0 && first_t0;
      last_t1  <= valid_t0 && last_t0;
      end_t1   <= valid_t0 && end_t0;
      zero_t1  <= zero_seed_t0;
      index_t1 <= index_t0;
      first_t2 <= first_t1;
      last_t2  <= last_t1;
      end_t2   <= end_t1;
      zero_t2  <= zero_t1;
      index_t2 <= index_t1;
    end
  end

  // T3, selects of the accumulate loop and the local register write
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hold_select_t3 <= 1'b0;
      seed_select_t3 <= 1'b0;
      write_t3       <= 1'b0;
      end_t3         <= 1'b0;
      index_t3       <= '0;
    end else begin
      hold_select_t3 <= !first_t2;
      seed_select_t3 <= first_t2 && !zero_t2;
      write_t3       <= last_t2;
      end_t3         <= end_t2;
      index_t3       <= index_t2;
    end
  end

  // ==========================================================================
  // Multiply lanes (T1, T2) and reduction tree (T3)
  // ==========================================================================

  assign reflection_t0 = sign_t0 ^ flip_t0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fme_lane_multiplier u_multiplier (
      .clk        (clk),
      .coef       (coef_t0[l*COEF_BITS +: COEF_BITS]),
      .parity     (parity_t0[l*3 +: 3]),
      .reflection (reflection_t0),
      .operand    (operand_t0[l*OPERAND_BITS +: OPERAND_BITS]),
      .product    (product_t2[l*PRODUCT_BITS +: PRODUCT_BITS])
    );
  end

  fme_reduction_tree #(
    .SUM_WIDTH (TREE_BITS)
  ) u_reduction_tree (
    .clk      (clk),
    .products (product_t2),
    .sum      (sum_t3)
  );

  // ==========================================================================
  // Accumulator (T4) and local registers
  // ==========================================================================

  fme_accumulator #(
    .ADDEND_WIDTH (TREE_BITS)
  ) u_accumulator (
    .clk         (clk),
    .hold_select (hold_select_t3),
    .seed_select (seed_select_t3),
    .seed        (read_value),
    .addend      (sum_t3),
    .total       (total)
  );

  // A drain only overlaps a first translation, whose seeds are zero, so seeds and drain share one read
  assign read_index = drain_active ? drain_index : index_t2;

  fme_local_registers u_local_registers (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .write_enable (write_t3),
    .write_index  (index_t3),
    .write_value  (total),
    .read_index   (read_index),
    .read_value   (read_value)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  fme_writeback u_writeback (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .set_start    (valid_t0 && start_t0),
    .set_end      (valid_t0 && end_t0),
    .start_shift  (shift_t0),
    .drain_start  (end_t3),
    .read_value   (read_value),
    .drain_active (drain_active),
    .drain_index  (drain_index),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_data      (wb_data),
    .wb_sat       (wb_sat)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The drain reads local register j at the (j+1)th edge after it starts and the next set writes it
  // at the ((j+1) x STEPS)th at the earliest, so a write ahead of the read means a broken schedule
  always_ff @(posedge clk) begin
    if (rst_n_q && drain_active && write_t3) begin
      assert (index_t3 < drain_index)
        else $error("local register %0d written before the drain read it", index_t3);
    end
  end

  // Seeds never need the shared read while the drain holds it
  always_ff @(posedge clk) begin
    if (rst_n_q && drain_active) begin
      assert (!(first_t2 && !zero_t2))
        else $error("seed read of local register %0d during a drain", index_t2);
    end
  end

endmodule
