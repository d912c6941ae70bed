// ============================================================================
// fme_control.sv : AXI4-Lite registers, descriptor queue and status
// ============================================================================

module fme_control
  import fme_pkg::*;
(
  input  logic          aclk,
  input  logic          axil_rst_n,
  input  logic          scan_en,

  // AXI4-Lite slave
  input  logic [7:0]    axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [7:0]    axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic          axil_irq,

  // Levels towards the core
  output logic          queue_valid,
  output logic [127:0]  queue_head,
  output logic [95:0]   level_shift,
  output logic          core_reset_flag,
  output logic          axil_in_reset,

  // Queue pop handshake
  input  logic          pop_toggle,
  output logic          pop_ack_toggle,

  // Events and levels from the core
  input  logic          core_in_reset,
  input  logic          core_busy,
  input  logic [3:0]    done_count,
  input  logic          sat_toggle,
  input  logic          framing_toggle,
  input  logic          illegal_toggle,
  input  logic [31:0]   batch_count
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam int         QUEUE_DEPTH     = 4;

  // Word addresses
  localparam logic [5:0] WORD_ID         = 6'h00;
  localparam logic [5:0] WORD_STATUS     = 6'h01;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h02;
  localparam logic [5:0] WORD_COMPLETED  = 6'h03;
  localparam logic [5:0] WORD_DESC0      = 6'h04;
  localparam logic [5:0] WORD_DESC3      = 6'h07;
  localparam logic [5:0] WORD_PUSH       = 6'h08;
  localparam logic [5:0] WORD_BATCHES    = 6'h09;
  localparam logic [5:0] WORD_SCALE0     = 6'h10;
  localparam logic [5:0] WORD_SCALE15    = 6'h1F;

  localparam logic [31:0] ID_VALUE = {24'h464D05, 8'(LANES)};
  localparam logic [3:0]  REVISION = 4'd1;

  // ==========================================================================
  // Receivers of core events
  // ==========================================================================

  // Each copies the sender every cycle and acts only outside a core reset.
  // During an aclk reset the registers that they update are held at reset.
  // The completion count and the undefined-OP toggle are taken in for one
  // aclk edge more, which the core covers by clearing them three cycles late.
  logic        acting;
  logic        counting;
  logic        core_reset_seen;
  logic        sat_seen;
  logic        framing_seen;
  logic        illegal_seen;
  logic [3:0]  done_seen;
  logic [31:0] batch_seen;
  logic        pop_request;
  logic        sat_event;
  logic        framing_event;
  logic        illegal_event;
  logic [3:0]  done_step;
  logic [31:0] batch_step;

  assign acting = !core_in_reset;
  assign counting = !core_reset_seen;

  always_ff @(posedge aclk) begin
    core_reset_seen <= core_in_reset;
    pop_ack_toggle <= pop_toggle;
    sat_seen       <= sat_toggle;
    framing_seen   <= framing_toggle;
    illegal_seen   <= illegal_toggle;
    done_seen      <= done_count;
    batch_seen     <= batch_count;
    axil_in_reset  <= !axil_rst_n;
  end

  assign pop_request = acting && pop_toggle != pop_ack_toggle;
  assign sat_event = acting && sat_toggle != sat_seen;
  assign framing_event = acting && framing_toggle != framing_seen;
  assign illegal_event = counting && illegal_toggle != illegal_seen;
  assign done_step = counting ? done_count - done_seen : 4'd0;
  assign batch_step = acting ? batch_count - batch_seen : 32'd0;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        address_held;
  logic        response_valid;
  logic [5:0]  write_word;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  // Ready and valid outputs are low from the first cycle of a reset
  assign axil_awready = axil_rst_n && !address_held && !response_valid;
  assign axil_wready = axil_rst_n && !data_held && !response_valid;
  assign axil_bvalid = axil_rst_n && response_valid;
  assign write_now = address_held && data_held;

  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      address_held <= 1'b0;
      write_word   <= '0;
    end else if (axil_awvalid && axil_awready) begin
      address_held <= 1'b1;
      write_word   <= axil_awaddr[7:2];
    end else if (write_now) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      data_held    <= 1'b0;
      write_data   <= '0;
      write_strobe <= '0;
    end else if (axil_wvalid && axil_wready) begin
      data_held    <= 1'b1;
      write_data   <= axil_wdata;
      write_strobe <= axil_wstrb;
    end else if (write_now) begin
      data_held <= 1'b0;
    end
  end

  // Write decode
  logic [2:0] queue_count;
  logic       queue_full;
  logic       write_status;
  logic       write_irq_enable;
  logic       write_desc;
  logic       write_scale;
  logic       write_push;
  logic       write_error;
  logic       push;

  assign queue_full = queue_count == 3'(QUEUE_DEPTH);

  always_comb begin
    write_status = 1'b0;
    write_irq_enable = 1'b0;
    write_desc = 1'b0;
    write_scale = 1'b0;
    write_push = 1'b0;
    write_error = 1'b0;
    if (write_strobe != 4'b1111)
      write_error = 1'b1;
    else if (write_word == WORD_STATUS)
      write_status = 1'b1;
    else if (write_word == WORD_IRQ_ENABLE)
      write_irq_enable = 1'b1;
    else if (write_word >= WORD_DESC0 && write_word <= WORD_DESC3)
      write_desc = 1'b1;
    else if (write_word >= WORD_SCALE0 && write_word <= WORD_SCALE15)
      write_scale = 1'b1;
    else if (write_word == WORD_PUSH && !queue_full && !core_in_reset)
      write_push = 1'b1;
    else
      write_error = 1'b1;
  end

  assign push = write_now && write_push;

  // Response
  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      response_valid <= 1'b0;
      axil_bresp     <= RESPONSE_OKAY;
    end else if (write_now) begin
      response_valid <= 1'b1;
      axil_bresp     <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axil_bready) begin
      response_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        flag_core_reset;
  logic        flag_saturated;
  logic        flag_done;
  logic        flag_framing;
  logic        flag_illegal;
  logic [5:1]  irq_enable;
  logic [15:0] completed;
  logic [31:0] batches;
  logic [3:0][31:0] desc;
  logic [15:0][5:0] scale;
  logic [5:1]  status_clear;

  assign status_clear = (write_now && write_status) ? write_data[5:1] : 5'b00000;

  // Status flags, a set wins over a clear in the same cycle
  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      flag_core_reset <= 1'b0;
      flag_saturated  <= 1'b0;
      flag_done       <= 1'b0;
      flag_framing    <= 1'b0;
      flag_illegal    <= 1'b0;
    end else begin
      flag_core_reset <= core_in_reset || (flag_core_reset && !status_clear[1]);
      flag_saturated  <= sat_event || (flag_saturated && !status_clear[2]);
      flag_done       <= done_step != 4'd0 || (flag_done && !status_clear[3]);
      flag_framing    <= framing_event || (flag_framing && !status_clear[4]);
      flag_illegal    <= illegal_event || (flag_illegal && !status_clear[5]);
    end
  end

  // Counters
  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      completed <= '0;
      batches   <= '0;
    end else begin
      completed <= completed + 16'(done_step);
      batches   <= batches + batch_step;
    end
  end

  // Read-write registers
  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      irq_enable <= '0;
      desc       <= '0;
      scale      <= '0;
    end else if (write_now) begin
      if (write_irq_enable)
        irq_enable <= write_data[5:1];
      if (write_desc)
        desc[write_word[1:0]] <= write_data;
      if (write_scale)
        scale[write_word[3:0]] <= write_data[5:0];
    end
  end

  assign axil_irq = |({flag_illegal, flag_framing, flag_done, flag_saturated, flag_core_reset} & irq_enable);
  assign level_shift = scale;
  assign core_reset_flag = flag_core_reset;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // Entry 0 is the head, so the core reads it straight from its register
  logic [QUEUE_DEPTH-1:0][127:0] entry;
  logic                          pop;
  logic [2:0]                    push_position;

  assign pop = pop_request && queue_count != 3'd0;
  assign push_position = queue_count - 3'(pop);

  always_ff @(posedge aclk) begin
    if (!axil_rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + 3'(push) - 3'(pop);
  end

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_entry
    logic entry_clock;
    logic entry_push;

    assign entry_push = push && push_position == 3'(position);

    fme_clock_gate u_entry_gate (
      .clk_in      (aclk),
      .enable      (entry_push || pop || !axil_rst_n),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    if (position == QUEUE_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clock)
        entry[position] <= desc;
    end else begin : g_shift
      always_ff @(posedge entry_clock)
        entry[position] <= entry_push ? desc : entry[position + 1];
    end
  end

  assign queue_valid = queue_count != 3'd0;
  assign queue_head = entry[0];

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic [5:0]  read_word;
  logic        read_valid;
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] status_value;
  logic        busy;

  // core_busy can fall before a completion reaches DONE, COMPLETED and
  // ILLEGAL_OP, so a count not yet taken in holds BUSY too
  assign busy = queue_valid || core_busy || done_step != 4'd0;

  assign read_word = axil_araddr[7:2];
  assign axil_arready = axil_rst_n && !read_valid;
  assign axil_rvalid = axil_rst_n && read_valid;
  assign status_value = {REVISION, 16'd0, queue_full, queue_count, 2'd0, flag_illegal, flag_framing,
                         flag_done, flag_saturated, flag_core_reset, busy};

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word == WORD_ID)
      read_value = ID_VALUE;
    else if (read_word == WORD_STATUS)
      read_value = status_value;
    else if (read_word == WORD_IRQ_ENABLE)
      read_value = {26'd0, irq_enable, 1'b0};
    else if (read_word == WORD_COMPLETED)
      read_value = {16'd0, completed};
    else if (read_word >= WORD_DESC0 && read_word <= WORD_DESC3)
      read_value = desc[read_word[1:0]];
    else if (read_word == WORD_BATCHES)
      read_value = batches;
    else if (read_word >= WORD_SCALE0 && read_word <= WORD_SCALE15)
      read_value = {26'd0, scale[read_word[3:0]]};
    else
      read_error = 1'b1;
  end

  always_ff @(posedge aclk) begin
    if (!axil_rst_n) begin
      read_valid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end else if (axil_arvalid && axil_arready) begin
      read_valid <= 1'b1;
      axil_rdata <= read_value;
      axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axil_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
