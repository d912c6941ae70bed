// ============================================================================
// fme_input_router.sv : input stream into brick, pdata and store
// ============================================================================

module fme_input_router
  import fme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Input stream
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  // Status from the control registers
  input  logic         core_reset_flag,

  // Transfer requests from the sequencer
  input  logic         load_brick,
  input  logic         load_pdata,
  input  logic         load_classes,
  input  logic [7:0]   load_address,
  input  logic [8:0]   load_count,
  output logic         route_busy,
  output logic         load_done,
  output logic         framing_toggle,

  // Operator store slots
  output logic [2:0]   slot_full,
  input  logic [2:0]   slot_release,

  // Memory writes
  output logic [4:0]   brick_write,
  output logic         pdata_write,
  output logic [2:0]   opstore_write,
  output logic [7:0]   write_address,
  output logic [127:0] write_low,
  output logic [127:0] write_high
);

  localparam int CLASSES = 56;
  localparam int CLASS_BEATS = (CLASS_WORDS + 1) / 2;
  localparam logic [7:0] LAST_WORD = 8'(CLASS_WORDS - 1);

  typedef enum logic [1:0] {
    ROUTE_IDLE,
    ROUTE_BRICK,
    ROUTE_PDATA,
    ROUTE_CLASS
  } route_state_t;

  // Beat buffer
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0]        entry_discard;
  logic [1:0]        entry_clock;
  logic [1:0]        fill;
  logic [1:0]        fill_next;
  logic              write_pointer;
  logic              read_pointer;
  logic [12:0]       accept_remaining;
  logic [12:0]       remaining_next;
  logic [12:0]       transfer_beats;
  logic              load_start;
  logic [1:0]        kept;
  logic              ready_after_accept;
  logic              ready_after_idle;
  logic              ready_register;
  logic              accept;
  logic              head_valid;
  logic [255:0]      head_data;
  logic              head_last;
  logic              head_discard;

  // Writer
  route_state_t      route_state;
  logic [8:0]        item_remaining;
  logic [7:0]        item_address;
  logic [1:0]        phase;
  logic              half;
  logic [7:0]        class_word;
  logic [5:0]        class_number;
  logic [2:0]        class_slot;
  logic              pop;
  logic              select_high;
  logic              expected_last;
  logic              finish;
  logic              class_done;
  logic [4:0]        brick_next;
  logic              pdata_next;
  logic [2:0]        opstore_next;
  logic              write_clock;

  // Framing events
  logic              framing_event;
  logic              framing_pending;
  logic              framing_recent;

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // The port falls with its own copy of the registered reset, a cycle
  // before the register
  assign in_ready = ready_register && port_rst_n;
  assign accept = in_valid && in_ready;
  assign fill_next = fill + 2'(accept) - 2'(pop);

  always_comb begin
    if (load_brick)
      transfer_beats = 13'(load_count) + 13'({load_count, 1'b0});
    else if (load_pdata)
      transfer_beats = (13'(load_count) + 13'd1) >> 1;
    else
      transfer_beats = 13'(CLASSES * CLASS_BEATS);
  end

  assign load_start = load_brick || load_pdata || load_classes;

  always_comb begin
    if (load_start)
      remaining_next = transfer_beats;
    else if (accept && accept_remaining != 13'd0)
      remaining_next = accept_remaining - 13'd1;
    else
      remaining_next = accept_remaining;
  end

  // Beats that no transfer expects are taken only while the core reset flag
  // is set, and then discarded. in_valid arrives late in the cycle, so
  // in_ready is prepared for both outcomes and in_valid only selects.
  assign kept = fill - 2'(pop);
  assign ready_after_accept = kept != 2'd1 && (load_start || accept_remaining > 13'd1 || core_reset_flag);
  assign ready_after_idle = kept != 2'd2 && (load_start || accept_remaining != 13'd0 || core_reset_flag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
      fill <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      accept_remaining <= '0;
    end else begin
      ready_register <= accept ? ready_after_accept : ready_after_idle;
      fill <= fill_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      accept_remaining <= remaining_next;
    end
  end

  // An entry takes the bus in every cycle that it is the next free one and
  // in_ready is high, so in_data goes straight into a register.
  for (genvar k = 0; k < 2; k++) begin : g_entry

    fme_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      ((in_ready && write_pointer == 1'(k)) | !rst_n),
      .test_enable (scan_en),
      .clk_out     (entry_clock[k])
    );

    logic [255:0] data;
    logic         last;
    logic         discard;

    always_ff @(posedge entry_clock[k]) begin
      data <= in_data;
      last <= in_last;
      discard <= accept_remaining == 13'd0;
    end

    assign entry_data[k] = data;
    assign entry_last[k] = last;
    assign entry_discard[k] = discard;

  end

  assign head_valid = fill != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_discard = entry_discard[read_pointer];

  // ==========================================================================
  // Writer
  // ==========================================================================

  always_comb begin
    pop = 1'b0;
    select_high = 1'b0;
    expected_last = 1'b0;
    finish = 1'b0;
    class_done = 1'b0;
    brick_next = '0;
    pdata_next = 1'b0;
    opstore_next = '0;
    if (head_valid && head_discard) begin
      pop = 1'b1;
    end else if (head_valid) begin
      case (route_state)
        ROUTE_BRICK: begin
          pop = 1'b1;
          brick_next = (phase == 2'd0) ? 5'b00011 : (phase == 2'd1) ? 5'b01100 : 5'b10000;
          expected_last = phase == 2'd2 && item_remaining == 9'd1;
          finish = expected_last;
        end
        ROUTE_PDATA: begin
          pdata_next = 1'b1;
          select_high = half;
          pop = half || item_remaining == 9'd1;
          expected_last = item_remaining == 9'd1;
          finish = item_remaining == 9'd1;
        end
        ROUTE_CLASS: begin
          // A class starts only in a slot that the sequencer has released
          if (class_word != 8'd0 || half || (slot_full & class_slot) == 3'd0) begin
            opstore_next = class_slot;
            select_high = half;
            class_done = class_word == LAST_WORD;
            pop = half || class_done;
            expected_last = class_word[7:1] == LAST_WORD[7:1];
            finish = class_done && class_number == 6'(CLASSES - 1);
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_state <= ROUTE_IDLE;
      item_remaining <= '0;
      item_address <= '0;
      phase <= '0;
      half <= 1'b0;
      class_word <= '0;
      class_number <= '0;
      class_slot <= 3'b001;
      slot_full <= '0;
      load_done <= 1'b0;
    end else begin
      load_done <= finish && route_state != ROUTE_CLASS;
      slot_full <= (slot_full & ~slot_release) | (class_done ? class_slot : 3'd0);

      if (load_brick || load_pdata || load_classes) begin
        route_state <= load_brick ? ROUTE_BRICK : load_pdata ? ROUTE_PDATA : ROUTE_CLASS;
        item_remaining <= load_count;
        item_address <= load_address;
        phase <= '0;
        half <= 1'b0;
        class_word <= '0;
        class_number <= '0;
        class_slot <= 3'b001;
      end else if (finish) begin
        route_state <= ROUTE_IDLE;
      end

      if (|brick_next) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          item_address <= item_address + 8'd1;
          item_remaining <= item_remaining - 9'd1;
        end
      end

      if (pdata_next) begin
        half <= !pop;
        item_address <= item_address + 8'd1;
        item_remaining <= item_remaining - 9'd1;
      end

      if (|opstore_next) begin
        half <= !pop;
        class_word <= class_done ? 8'd0 : class_word + 8'd1;
        if (class_done) begin
          class_slot <= {class_slot[1:0], class_slot[2]};
          class_number <= class_number + 6'd1;
        end
      end
    end
  end

  assign route_busy = route_state != ROUTE_IDLE;

  // ==========================================================================
  // Memory write registers
  // ==========================================================================

  fme_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      ((|brick_next) | pdata_next | (|opstore_next) | !rst_n),
    .test_enable (scan_en),
    .clk_out     (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= (route_state == ROUTE_CLASS) ? class_word : item_address;
    write_low <= select_high ? head_data[255:128] : head_data[127:0];
    write_high <= head_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_write <= '0;
      pdata_write <= 1'b0;
      opstore_write <= '0;
    end else begin
      brick_write <= brick_next;
      pdata_write <= pdata_next;
      opstore_write <= opstore_next;
    end
  end

  // ==========================================================================
  // Framing check
  // ==========================================================================

  // Status takes toggles at half rate, so events closer than two cycles are
  // merged into one toggle.
  assign framing_event = pop && !head_discard && head_last != expected_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_toggle <= 1'b0;
      framing_pending <= 1'b0;
      framing_recent <= 1'b0;
    end else begin
      framing_recent <= (framing_event || framing_pending) && !framing_recent;
      if ((framing_event || framing_pending) && !framing_recent) begin
        framing_toggle <= !framing_toggle;
        framing_pending <= 1'b0;
      end else begin
        framing_pending <= framing_pending || framing_event;
      end
    end
  end

endmodule
