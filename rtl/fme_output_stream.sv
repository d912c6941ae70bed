// ============================================================================
// fme_output_stream.sv : written jobs out as 20-beat transfers
// ============================================================================

module fme_output_stream (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // Output stream
  output logic [255:0]  out_data,
  output logic          out_valid,
  output logic          out_last,
  input  logic          out_ready,
  output logic          job_sent,

  // Written jobs from the collector
  input  logic          send_valid,
  input  logic          send_particle,
  input  logic [8:0]    send_base,
  output logic          send_taken,

  // SRAM reads, granted when the write-back leaves the SRAM free
  input  logic          lout_busy,
  input  logic          presult_busy,
  output logic          read_lout,
  output logic          read_presult,
  output logic [7:0]    read_address,
  input  logic [127:0]  lout0_read_data,
  input  logic [127:0]  lout1_read_data,
  input  logic [127:0]  presult_read_data
);

  localparam int BEATS = 20;
  localparam int ENTRIES = 3;

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // A beat is counted from its first read until it leaves the output register.
  // Its place is free for a read four cycles after the one that took it, at
  // the soonest, so four places (three buffer entries and the output register)
  // keep a beat a cycle going, and a read never depends on out_ready.
  logic       active;
  logic       particle;
  logic       second;
  logic [7:0] address;
  logic [4:0] beat;
  logic [2:0] occupancy;
  logic       space;
  logic       first_read;
  logic       beat_read;
  logic       departure;

  assign send_taken = !active && send_valid;
  assign space = occupancy != 3'(ENTRIES + 1);

  assign read_lout = active && !particle && space && !lout_busy;
  assign read_presult = active && particle && (second || space) && !presult_busy;
  assign read_address = address;

  assign first_read = read_lout || (read_presult && !second);
  assign beat_read = read_lout || (read_presult && second);
  assign departure = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      particle  <= 1'b0;
      second    <= 1'b0;
      address   <= '0;
      beat      <= '0;
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 3'(first_read) - 3'(departure);

      // lout words 2b and 2b+1 share a row, presult words are read one by one
      if (send_taken) begin
        active   <= 1'b1;
        particle <= send_particle;
        second   <= 1'b0;
        address  <= send_particle ? send_base[7:0] : send_base[8:1];
        beat     <= '0;
      end else begin
        if (read_lout || read_presult)
          address <= address + 8'd1;
        if (read_presult)
          second <= !second;
        if (beat_read) begin
          beat <= beat + 5'd1;
          if (beat == 5'(BEATS - 1))
            active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // SRAM data is valid only in the cycle after the read, so it is held at once
  logic       capture_lout;
  logic       capture_first;
  logic       capture_second;
  logic       capture_last;
  logic       capture_done;
  logic [1:0] stored;
  logic [1:0] stored_next;
  logic       buffered;
  logic       move;

  // Entry pointers, one-hot
  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0] drain;

  logic [ENTRIES-1:0][127:0] entry_low;
  logic [ENTRIES-1:0][127:0] entry_high;
  logic [ENTRIES-1:0]        entry_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_lout   <= 1'b0;
      capture_first  <= 1'b0;
      capture_second <= 1'b0;
      capture_last   <= 1'b0;
    end else begin
      capture_lout   <= read_lout;
      capture_first  <= read_presult && !second;
      capture_second <= read_presult && second;
      capture_last   <= beat_read && beat == 5'(BEATS - 1);
    end
  end

  assign capture_done = capture_lout || capture_second;

  // Buffer entries, each half behind its own gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic         low_clock;
    logic         high_clock;
    logic         filling;
    logic [127:0] low;
    logic [127:0] high;
    logic         last;

    assign filling = fill[index];

    fme_clock_gate u_low_gate (
      .clk_in      (clk),
      .enable      ((filling && (capture_lout || capture_first)) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (low_clock)
    );

    fme_clock_gate u_high_gate (
      .clk_in      (clk),
      .enable      ((filling && capture_done) || !rst_n),
      .test_enable (scan_en),
      .clk_out     (high_clock)
    );

    always_ff @(posedge low_clock)
      low <= capture_lout ? lout0_read_data : presult_read_data;

    always_ff @(posedge high_clock) begin
      high <= capture_lout ? lout1_read_data : presult_read_data;
      last <= capture_last;
    end

    assign entry_low[index] = low;
    assign entry_high[index] = high;
    assign entry_last[index] = last;
  end

  // Entry pointers and count. buffered holds stored != 0 in a register of
  // its own, so the output gate's enable, which takes out_ready late in the
  // cycle, meets no decode of the count.
  assign stored_next = stored + 2'(capture_done) - 2'(move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill     <= ENTRIES'(1);
      drain    <= ENTRIES'(1);
      stored   <= '0;
      buffered <= 1'b0;
    end else begin
      if (capture_done)
        fill <= {fill[ENTRIES-2:0], fill[ENTRIES-1]};
      if (move)
        drain <= {drain[ENTRIES-2:0], drain[ENTRIES-1]};
      stored   <= stored_next;
      buffered <= stored_next != 2'd0;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic         output_clock;
  logic         valid_register;
  logic [255:0] drain_data;
  logic         drain_last;

  always_comb begin
    drain_data = '0;
    drain_last = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (drain[index]) begin
        drain_data = drain_data | {entry_high[index], entry_low[index]};
        drain_last = drain_last | entry_last[index];
      end
    end
  end

  // The port falls with its own copy of the registered reset, a cycle
  // before the register
  assign out_valid = valid_register && port_rst_n;

  assign move = buffered && (!out_valid || out_ready);

  fme_clock_gate u_output_gate (
    .clk_in      (clk),
    .enable      (move || !rst_n),
    .test_enable (scan_en),
    .clk_out     (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= drain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 1'b0;
      out_last  <= 1'b0;
      job_sent  <= 1'b0;
    end else begin
      if (move) begin
        valid_register <= 1'b1;
        out_last  <= drain_last;
      end else if (out_ready) begin
        valid_register <= 1'b0;
      end
      job_sent <= departure && out_last;
    end
  end

endmodule
