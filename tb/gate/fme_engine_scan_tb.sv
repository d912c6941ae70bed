// ============================================================================
// fme_engine_scan_tb.sv : scan shift through the top's final netlist
// ============================================================================

`timescale 1ps/1ps

module fme_engine_scan_tb;

  localparam int PERIOD = 667;

  logic        clk  = 1'b0;
  logic        aclk = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic        core_done;
  logic        axil_done;
  int          core_failures;
  int          axil_failures;

  // aclk rises with every second rising edge of clk
  initial begin
    forever begin
      #(PERIOD / 2);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD - PERIOD / 2);
      clk  = 1'b0;
    end
  end

  // Functional inputs are held at known values, both domains in reset
  fme_engine dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .aclk         (aclk),
    .axil_aresetn (1'b0),
    .axil_awaddr  (8'h00),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  (8'h00),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .axil_irq     (),
    .in_data      ('0),
    .in_valid     (1'b0),
    .in_last      (1'b0),
    .in_ready     (),
    .out_data     (),
    .out_valid    (),
    .out_last     (),
    .out_ready    (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Tile chains (0 to 15) and the top's clk chains shift on clk
  fme_scan_check #(
    .CHAINS (30),
    .FIRST  (0)
  ) u_core_check (
    .clock    (clk),
    .scan_in  (scan_in[29:0]),
    .scan_out (scan_out[29:0]),
    .done     (core_done),
    .failures (core_failures)
  );

  fme_scan_check #(
    .CHAINS (2),
    .FIRST  (30)
  ) u_axil_check (
    .clock    (aclk),
    .scan_in  (scan_in[31:30]),
    .scan_out (scan_out[31:30]),
    .done     (axil_done),
    .failures (axil_failures)
  );

  initial begin
    wait (core_done && axil_done);
    if (core_failures + axil_failures == 0)
      $display("SCAN PASS fme_engine: 32 chains");
    else
      $error("SCAN FAIL fme_engine: %0d of 32 chains", core_failures + axil_failures);
    $finish;
  end

endmodule
