// ============================================================================
// fme_scan_check.sv : shift check of scan chains on one clock
// ============================================================================

`timescale 1ps/1ps

module fme_scan_check #(
  parameter int CHAINS = 2,
  parameter int FIRST  = 0,
  parameter int TAIL   = 256
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  localparam int MAX_SHIFTS = 4096;

  int   reported [CHAINS];
  int   shifts;
  logic pattern  [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  // Reported lengths and pattern
  // Each chain gets its own 32-bit LFSR (x^32 + x^22 + x^2 + x + 1), so that
  // neighbouring chains and shifted copies of one chain never agree for long.
  initial begin : setup
    int longest;
    logic [31:0] state;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", FIRST + chain), reported[chain])) begin
        $display("SCAN FAIL chain %0d: no reported length (+chain_length_%0d)", FIRST + chain, FIRST + chain);
        reported[chain] = 0;
      end
      if (reported[chain] > longest)
        longest = reported[chain];
    end
    shifts = longest + TAIL;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL chains from %0d: %0d shifts exceed the bench's %0d", FIRST, shifts, MAX_SHIFTS);
      shifts = MAX_SHIFTS;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_2468 ^ (32'(FIRST + chain + 1) * 32'h9E37_79B9);
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        pattern[chain][shift] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // Shift
  // The clock must stay low for the first picosecond. Each output is then
  // sampled and each input driven ahead of the first rising edge and at every
  // falling edge, so observed[k] holds the scan outputs after k rising edges.
  initial begin : shift
    done     = 1'b0;
    failures = 0;
    scan_in  = '0;
    #1;
    for (int shift = 0; shift < shifts; shift++) begin
      if (shift > 0)
        @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
        scan_in[chain]         = pattern[chain][shift];
      end
    end
    judge();
    done = 1'b1;
  end

  // Verdict of every chain
  // The flops start unknown, so the first known bit at a scan output comes
  // exactly as many edges after the start as the chain has flops. From there
  // on the output must repeat the input that many edges later, inverted once
  // for each flop, because SDFH has only QN.
  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   port;
      int   length;
      int   mismatch;
      int   inverted;
      logic parity;
      port   = FIRST + chain;
      length = -1;
      for (int shift = 0; shift < shifts && length < 0; shift++) begin
        if (!$isunknown(observed[chain][shift]))
          length = shift;
      end

      if (length < 0) begin
        $display("SCAN FAIL chain %0d: scan_out unknown through all %0d shifts", port, shifts);
        failures++;
        continue;
      end
      if (length == 0) begin
        $display("SCAN FAIL chain %0d: scan_out known before any shift (%b)", port, observed[chain][0]);
        failures++;
        continue;
      end

      parity   = length[0];
      mismatch = -1;
      inverted = 0;
      for (int shift = length; shift < shifts; shift++) begin
        if (observed[chain][shift] !== (pattern[chain][shift - length] ^ parity) && mismatch < 0)
          mismatch = shift;
        if (observed[chain][shift] === (pattern[chain][shift - length] ^ !parity))
          inverted++;
      end

      if (inverted == shifts - length) begin
        $display("SCAN FAIL chain %0d: %0d flops, but the output has the opposite inversion parity",
                 port, length);
        failures++;
      end else if (mismatch >= 0) begin
        $display("SCAN FAIL chain %0d: %0d flops, output %b after shift %0d where %b was due",
                 port, length, observed[chain][mismatch], mismatch,
                 pattern[chain][mismatch - length] ^ parity);
        failures++;
      end else if (length != reported[chain]) begin
        $display("SCAN FAIL chain %0d: %0d flops shifted, %0d reported", port, length, reported[chain]);
        failures++;
      end else if (shifts - length < TAIL) begin
        $display("SCAN FAIL chain %0d: %0d flops, only %0d bits checked", port, length, shifts - length);
        failures++;
      end else begin
        $display("SCAN PASS chain %0d: %0d flops, as reported, %0d bits matched", port, length,
                 shifts - length);
      end
    end
  endtask

endmodule
