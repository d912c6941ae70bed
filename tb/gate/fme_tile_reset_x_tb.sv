// ============================================================================
// fme_tile_reset_x_tb.sv : known tile outputs after reset from unknown
// ============================================================================

`timescale 1ps/1ps

module fme_tile_reset_x_tb;

  import fme_pkg::*;

  localparam int PERIOD        = 667;
  localparam int RESET_CYCLES  = 10;
  localparam int WATCH_CYCLES  = 400;
  localparam int SET_START     = 20;
  localparam int RESULTS       = 25;
  localparam int FAULTS_SHOWN  = 20;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          bc_valid;
  logic                          bc_first;
  logic                          bc_last;
  logic                          bc_start;
  logic                          bc_end;
  logic [4:0]                    bc_index;
  logic [LANES*COEF_BITS-1:0]    bc_coef;
  logic [LANES*3-1:0]            bc_parity;
  logic [2:0]                    bc_sign;
  logic [LANES*OPERAND_BITS-1:0] op_data;
  logic [2:0]                    op_flip;
  logic [5:0]                    cfg_shift;
  logic                          wb_valid;
  logic [4:0]                    wb_index;
  logic [23:0]                   wb_data;
  logic                          wb_sat;
  logic [1:0]                    scan_out;

  int failures = 0;
  int results  = 0;

  always #(PERIOD / 2) clk = ~clk;

  fme_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_start  (bc_start),
    .bc_end    (bc_end),
    .bc_index  (bc_index),
    .bc_coef   (bc_coef),
    .bc_parity (bc_parity),
    .bc_sign   (bc_sign),
    .op_data   (op_data),
    .op_flip   (op_flip),
    .cfg_shift (cfg_shift),
    .wb_valid  (wb_valid),
    .wb_index  (wb_index),
    .wb_data   (wb_data),
    .wb_sat    (wb_sat),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Idle beat
  task automatic idle_beat();
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last  = 1'b0;
    bc_start = 1'b0;
    bc_end   = 1'b0;
    bc_index = 5'd0;
  endtask

  // Reset with the clock running, then one target set of a single
  // translation, whose drain gives 25 results after the zero seed
  initial begin : stimulus
    rst_n     = 1'b0;
    bc_coef   = '0;
    bc_parity = '0;
    bc_sign   = 3'd0;
    op_data   = '0;
    op_flip   = 3'd0;
    cfg_shift = 6'd30;
    idle_beat();

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SET_START) @(negedge clk);

    for (int index = 0; index < 25; index++) begin
      for (int step = 0; step < STEPS; step++) begin
        bc_valid  = 1'b1;
        bc_first  = step == 0;
        bc_last   = step == STEPS - 1;
        bc_start  = index == 0 && step == 0;
        bc_end    = index == 24 && step == STEPS - 1;
        bc_index  = 5'(index);
        bc_sign   = 3'($urandom);
        op_flip   = 3'($urandom);
        for (int lane = 0; lane < LANES; lane++) begin
          bc_coef[lane*COEF_BITS +: COEF_BITS]       = COEF_BITS'($urandom);
          bc_parity[lane*3 +: 3]                     = 3'($urandom);
          op_data[lane*OPERAND_BITS +: OPERAND_BITS] = OPERAND_BITS'($urandom);
        end
        @(negedge clk);
      end
    end
    idle_beat();
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Faults, the first few shown
  task automatic fault(input string text);
    failures++;
    if (failures <= FAULTS_SHOWN)
      $display("RESETX FAIL %s", text);
  endtask

  // Every control output must be 0 or 1 at each falling edge from the
  // release on, and each data output whenever its valid is 1.
  initial begin : watch
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({wb_valid, wb_sat}))
        fault($sformatf("cycle %0d after release: wb_valid %b wb_sat %b", cycle, wb_valid, wb_sat));
      if (wb_valid === 1'b1) begin
        results++;
        if ($isunknown({wb_index, wb_data}))
          fault($sformatf("cycle %0d after release: wb_index %b, wb_data %h while wb_valid", cycle,
                          wb_index, wb_data));
      end
    end

    if (results != RESULTS)
      fault($sformatf("%0d results seen, %0d were due", results, RESULTS));
    if (failures == 0)
      $display("RESETX PASS fme_tile: wb_valid, wb_sat known for %0d cycles, data known in %0d results",
               WATCH_CYCLES, results);
    else
      $error("RESETX FAIL fme_tile: %0d faults", failures);
    $finish;
  end

endmodule
