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

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // A beat is counted from its first read until it leaves the output register.
  // Two fit, one in the hold register and one at the port, so a read starts
  // only with at most one beat counted and never depends on out_ready.
  logic       active;
  logic       particle;
  logic       second;
  logic [7:0] address;
  logic [4:0] beat;
  logic [1:0] occupancy;
  logic       space;
  logic       first_read;
  logic       beat_read;
  logic       departure;

  assign send_taken = !active && send_valid;
  assign space = occupancy <= 2'd1;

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
      occupancy <= occupancy + 2'(first_read) - 2'(departure);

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
  logic         capture_lout;
  logic         capture_first;
  logic         capture_second;
  logic         capture_last;
  logic         hold_valid;
  logic         hold_last;
  logic [127:0] hold_low;
  logic [127:0] hold_high;
  logic         hold_low_clock;
  logic         hold_high_clock;
  logic         move;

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

  fme_clock_gate u_hold_low_gate (
    .clk_in      (clk),
    .enable      (capture_lout || capture_first || !rst_n),
    .test_enable (scan_en),
    .clk_out     (hold_low_clock)
  );

  fme_clock_gate u_hold_high_gate (
    .clk_in      (clk),
    .enable      (capture_lout || capture_second || !rst_n),
    .test_enable (scan_en),
    .clk_out     (hold_high_clock)
  );

  always_ff @(posedge hold_low_clock)
    hold_low <= capture_lout ? lout0_read_data : presult_read_data;

  always_ff @(posedge hold_high_clock)
    hold_high <= capture_lout ? lout1_read_data : presult_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
    end else begin
      if (capture_lout || capture_second) begin
        hold_valid <= 1'b1;
        hold_last  <= capture_last;
      end else if (move) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clock;
  logic valid_register;

  // The port falls with its own copy of the registered reset, a cycle
  // before the register
  assign out_valid = valid_register && port_rst_n;

  assign move = hold_valid && (!out_valid || out_ready);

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
      out_data <= {hold_high, hold_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 1'b0;
      out_last  <= 1'b0;
      job_sent  <= 1'b0;
    end else begin
      if (move) begin
        valid_register <= 1'b1;
        out_last  <= hold_last;
      end else if (out_ready) begin
        valid_register <= 1'b0;
      end
      job_sent <= departure && out_last;
    end
  end

endmodule
