// ============================================================================
// fme_tile_scan_tb.sv : scan shift through the tile's final netlist
// ============================================================================

`timescale 1ps/1ps

module fme_tile_scan_tb;

  localparam int PERIOD = 667;

  logic       clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       done;
  int         failures;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held at known values, the tile in reset
  fme_tile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .bc_valid  (1'b0),
    .bc_first  (1'b0),
    .bc_last   (1'b0),
    .bc_start  (1'b0),
    .bc_end    (1'b0),
    .bc_index  (5'd0),
    .bc_coef   ('0),
    .bc_parity ('0),
    .bc_sign   (3'd0),
    .op_data   ('0),
    .op_flip   (3'd0),
    .cfg_shift (6'd0),
    .wb_valid  (),
    .wb_index  (),
    .wb_data   (),
    .wb_sat    (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  fme_scan_check #(
    .CHAINS (2),
    .FIRST  (0)
  ) u_check (
    .clock    (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    wait (done);
    if (failures == 0)
      $display("SCAN PASS fme_tile: 2 chains");
    else
      $error("SCAN FAIL fme_tile: %0d of 2 chains", failures);
    $finish;
  end

endmodule
