// ============================================================================
// fme_engine_reset_x_tb.sv : known top outputs after reset from unknown
// ============================================================================

`timescale 1ps/1ps

module fme_engine_reset_x_tb;

  localparam int PERIOD        = 667;
  localparam int RESET_CYCLES  = 16;
  localparam int WATCH_LIMIT   = 20000;
  localparam int TAIL_CYCLES   = 200;
  localparam int AXIL_START    = 20;
  localparam int HANDSHAKE_MAX = 32;
  localparam int FAULTS_SHOWN  = 20;

  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_STATUS     = 8'h04;
  localparam logic [7:0]  REG_IRQ_ENABLE = 8'h08;
  localparam logic [7:0]  REG_COMPLETED  = 8'h0C;
  localparam logic [7:0]  REG_DESC0      = 8'h10;
  localparam logic [7:0]  REG_DESC1      = 8'h14;
  localparam logic [7:0]  REG_PUSH       = 8'h20;
  localparam logic [7:0]  REG_SCALE0     = 8'h40;
  localparam int          PARTICLES      = 200;
  localparam int          OUTPUT_BEATS   = 20;
  localparam logic [31:0] ID_VALUE       = {24'h464D05, 8'(fme_pkg::LANES)};

  logic         clk  = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n;
  logic         axil_aresetn;
  logic [7:0]   axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [7:0]   axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         axil_irq;
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic         in_ready;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic [31:0]  scan_out;

  logic released    = 1'b0;
  logic traffic_end = 1'b0;
  int   failures    = 0;
  int   reads       = 0;
  int   writes      = 0;
  int   irq_cycles  = 0;
  int   in_beats    = 0;
  int   out_beats   = 0;
  int   out_lasts   = 0;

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

  fme_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .axil_aresetn (axil_aresetn),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_irq     (axil_irq),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .scan_en      (1'b0),
    .scan_in      (32'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Faults, the first few shown
  // ==========================================================================
  task automatic fault(input string text);
    failures++;
    if (failures <= FAULTS_SHOWN)
      $display("RESETX FAIL %s", text);
  endtask

  // ==========================================================================
  // AXI4-Lite transfers
  // ==========================================================================
  // Inputs change at the falling edge of aclk and handshakes are sampled at
  // the rising edge. A handshake that does not come counts as a fault.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int  waited;
    bit  address_taken;
    bit  data_taken;
    @(negedge aclk);
    axil_awaddr   = address;
    axil_awvalid  = 1'b1;
    axil_wdata    = data;
    axil_wstrb    = 4'hF;
    axil_wvalid   = 1'b1;
    address_taken = 0;
    data_taken    = 0;
    waited        = 0;
    while (!(address_taken && data_taken) && waited < HANDSHAKE_MAX) begin
      @(posedge aclk);
      if (axil_awvalid && axil_awready === 1'b1)
        address_taken = 1;
      if (axil_wvalid && axil_wready === 1'b1)
        data_taken = 1;
      @(negedge aclk);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      waited++;
    end
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b1;
    waited       = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axil_bvalid !== 1'b1 && waited < HANDSHAKE_MAX);
    if (axil_bvalid !== 1'b1)
      fault($sformatf("write of 0x%02h: no response", address));
    else if (axil_bresp !== 2'b00)
      fault($sformatf("write of 0x%02h: response %b", address, axil_bresp));
    else
      writes++;
    @(negedge aclk);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge aclk);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    waited       = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < HANDSHAKE_MAX);
    @(negedge aclk);
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    waited       = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axil_rvalid !== 1'b1 && waited < HANDSHAKE_MAX);
    data = axil_rdata;
    if (axil_rvalid !== 1'b1)
      fault($sformatf("read of 0x%02h: no data", address));
    else if (axil_rresp !== 2'b00)
      fault($sformatf("read of 0x%02h: response %b", address, axil_rresp));
    else
      reads++;
    @(negedge aclk);
    axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================
  // One pdata transfer of random particles, two a beat, with in_last on the
  // last beat. Inputs change at the falling edge of clk.
  task automatic stream_pdata();
    int waited;
    for (int beat = 0; beat < PARTICLES / 2; beat++) begin
      @(negedge clk);
      in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_valid = 1'b1;
      in_last  = beat == PARTICLES / 2 - 1;
      waited   = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (in_ready !== 1'b1 && waited < 4 * HANDSHAKE_MAX);
      if (in_ready !== 1'b1) begin
        fault($sformatf("input beat %0d not taken", beat));
        break;
      end
      in_beats++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last  = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Both resets are released on one aclk edge, as at power-up. Firmware then
  // clears CORE_RESET, enables every interrupt and pushes three descriptors:
  // an empty LOAD, which completes at once and sets DONE, a LOAD of random
  // particles into pdata, and a P2M of them, whose results make one output
  // transfer. The output stream is always ready.
  initial begin : stimulus
    logic [31:0] data;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    axil_awaddr  = 8'h00;
    axil_awvalid = 1'b0;
    axil_wdata   = 32'h0;
    axil_wstrb   = 4'h0;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_araddr  = 8'h00;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    in_data      = '0;
    in_valid     = 1'b0;
    in_last      = 1'b0;
    out_ready    = 1'b1;

    repeat (RESET_CYCLES) @(negedge aclk);
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    released     = 1'b1;

    repeat (AXIL_START) @(negedge aclk);
    axil_read(REG_ID, data);
    if (data !== ID_VALUE)
      fault($sformatf("ID reads %h, %h was due", data, ID_VALUE));
    axil_read(REG_STATUS, data);
    axil_write(REG_STATUS, 32'h0000_001E);
    axil_write(REG_IRQ_ENABLE, 32'h0000_001E);
    axil_read(REG_IRQ_ENABLE, data);
    if (data !== 32'h0000_001E)
      fault($sformatf("IRQ_ENABLE reads %h after a write of 0000001e", data));
    axil_write(REG_SCALE0, 32'd16);
    axil_write(REG_PUSH, 32'h0);
    repeat (16) @(negedge aclk);
    axil_read(REG_COMPLETED, data);
    if (data !== 32'd1)
      fault($sformatf("COMPLETED reads %h after the empty LOAD", data));

    axil_write(REG_DESC0, 32'h0000_0100);
    axil_write(REG_DESC1, PARTICLES << 8);
    axil_write(REG_PUSH, 32'h0);
    stream_pdata();
    axil_write(REG_DESC0, 32'h0000_0001);
    axil_write(REG_PUSH, 32'h0);

    wait (out_lasts == 1 || failures > 0);
    repeat (16) @(negedge aclk);
    axil_read(REG_COMPLETED, data);
    if (data !== 32'd3)
      fault($sformatf("COMPLETED reads %h after three descriptors", data));
    axil_read(REG_STATUS, data);
    axil_write(REG_STATUS, 32'h0000_001E);
    axil_read(REG_STATUS, data);
    traffic_end = 1'b1;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Every control output must be 0 or 1 at each falling edge of clk from the
  // release on, and each data output whenever its valid is 1.
  initial begin : watch
    int cycle;
    int after_end;
    wait (released);
    cycle     = 0;
    after_end = 0;
    while (after_end < TAIL_CYCLES && cycle < WATCH_LIMIT) begin
      @(negedge clk);
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
                      axil_rvalid, axil_rresp, axil_irq, in_ready, out_valid}))
        fault($sformatf("cycle %0d after release: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b in_ready %b out_valid %b",
                        cycle, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
                        axil_rvalid, axil_rresp, axil_irq, in_ready, out_valid));
      if (axil_rvalid === 1'b1 && $isunknown(axil_rdata))
        fault($sformatf("cycle %0d after release: rdata %h while rvalid", cycle, axil_rdata));
      if (out_valid === 1'b1 && $isunknown({out_data, out_last}))
        fault($sformatf("cycle %0d after release: out_last %b, out_data %h while out_valid", cycle,
                        out_last, out_data));
      if (out_valid === 1'b1) begin
        out_beats++;
        if (out_last === 1'b1)
          out_lasts++;
      end
      if (axil_irq === 1'b1)
        irq_cycles++;
      cycle++;
      if (traffic_end)
        after_end++;
    end

    if (!traffic_end)
      fault($sformatf("the transfers did not end within %0d cycles", WATCH_LIMIT));
    if (irq_cycles == 0)
      fault("axil_irq never rose after DONE was set with its enable");
    if (out_beats != OUTPUT_BEATS || out_lasts != 1)
      fault($sformatf("%0d output beats, %0d with out_last, where %0d and 1 were due", out_beats,
                      out_lasts, OUTPUT_BEATS));
    if (failures == 0)
      $display("RESETX PASS fme_engine: control outputs known for %0d cycles, %0d reads, %0d writes, %0d input and %0d output beats, axil_irq high %0d cycles",
               cycle, reads, writes, in_beats, out_beats, irq_cycles);
    else
      $error("RESETX FAIL fme_engine: %0d faults", failures);
    $finish;
  end

endmodule
