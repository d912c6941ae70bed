// ============================================================================
// fme_tb_gates.sv : bench checks of the tile and local register gates
// ============================================================================

`timescale 1ns/1ps

package fme_tb_gate_pkg;

  localparam int GATE_TILES  = 8;
  localparam int GATE_LOCALS = 25;

  // Probes found, and rising edges passed, per gate
  int     tile_gate_probes  [GATE_TILES];
  int     local_gate_probes [GATE_TILES][GATE_LOCALS];
  longint tile_gate_edges   [GATE_TILES];
  longint local_gate_edges  [GATE_TILES][GATE_LOCALS];

  // The number that follows key in path, or -1
  function automatic int number_after(input string path, input string key);
    int value;
    int k;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]}) begin
        value = 0;
        k = i + key.len();
        while (k < path.len() && path[k] inside {["0":"9"]}) begin
          value = value * 10 + (path[k] - "0");
          k++;
        end
        return value;
      end
    end
    return -1;
  endfunction

endpackage

// ============================================================================
// Probe in every clock gate cell
// ============================================================================
// The probe knows its gate by its instance path, dut.u_tile_gate<t>.u_icg or
// dut.u_tile<t>.u_local_registers.g_local[<j>].u_clock_gate.u_icg.

module fme_tb_gate_probe (
  input logic GCLK
);

  import fme_tb_gate_pkg::*;

  int tile       = -1;
  int component  = -1;
  bit local_gate = 1'b0;

  initial begin : place
    string path;
    path = $sformatf("%m");
    tile = number_after(path, "dut.u_tile_gate");
    if (tile < 0) begin
      component = number_after(path, ".u_local_registers.g_local[");
      if (component >= 0) begin
        tile = number_after(path, "dut.u_tile");
        local_gate = 1'b1;
      end
    end
    if (tile >= GATE_TILES || component >= GATE_LOCALS) begin
      tile = -1;
      local_gate = 1'b0;
    end
    if (tile >= 0 && !local_gate)
      tile_gate_probes[tile]++;
    if (local_gate)
      local_gate_probes[tile][component]++;
  end

  always @(posedge GCLK) begin
    if (local_gate)
      local_gate_edges[tile][component]++;
    else if (tile >= 0)
      tile_gate_edges[tile]++;
  end

endmodule

// ============================================================================
// Checks against the gate schedule
// ============================================================================
// A write of local register 0 marks the start of a translation, since the
// tile's clock runs from the first beat's T0 and local register 0 is loaded
// STEPS + 3 edges later. The gates follow their enables again once the reset
// windows below have passed, counted from the last edge that samples rst_n
// low. Cycle n is the period after rising edge n of clk, as the bench counts.

module fme_tb_gate_checks (
  input logic   clk,
  input logic   rst_n,
  input longint cycle
);

  import fme_tb_gate_pkg::*;
  import fme_tb_model_pkg::STEPS;

  localparam int TILE_HOLD_EDGES   = 43;
  localparam int LOCAL_RESET_EDGES = 4;
  localparam int TILE_RESET_EDGES  = 50;
  localparam int FIRST_WRITE_EDGES = STEPS + 3;

  string  test_name;
  longint low_edge = 0;
  bit     probes_checked = 1'b0;
  longint tile_seen      [GATE_TILES];
  longint local_seen     [GATE_TILES][GATE_LOCALS];
  int     local_next     [GATE_TILES];
  longint last_write     [GATE_TILES];
  longint hold_end       [GATE_TILES];
  longint unexplained    [GATE_TILES];

  initial
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

  function automatic void fail(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      low_edge = cycle;
  end

  always @(negedge clk) begin : check
    bit tile_edge;
    int written;
    int writes;

    // One probe on every gate
    if (!probes_checked) begin
      probes_checked = 1'b1;
      for (int t = 0; t < GATE_TILES; t++) begin
        if (tile_gate_probes[t] != 1)
          fail($sformatf("bench: %0d probes on the clock gate of tile %0d", tile_gate_probes[t], t));
        for (int j = 0; j < GATE_LOCALS; j++)
          if (local_gate_probes[t][j] != 1)
            fail($sformatf("bench: %0d probes on the gate of local register %0d in tile %0d",
                           local_gate_probes[t][j], j, t));
      end
    end

    for (int t = 0; t < GATE_TILES; t++) begin
      tile_edge = tile_gate_edges[t] != tile_seen[t];
      tile_seen[t] = tile_gate_edges[t];
      written = -1;
      writes = 0;
      for (int j = 0; j < GATE_LOCALS; j++) begin
        if (local_gate_edges[t][j] != local_seen[t][j]) begin
          written = j;
          writes++;
        end
        local_seen[t][j] = local_gate_edges[t][j];
      end

      // Local registers: one write each per translation, in order, on the last step of each output
      if (cycle <= low_edge + LOCAL_RESET_EDGES) begin
        local_next[t] = 0;
      end else begin
        if (writes > 1 || (written >= 0 && written != local_next[t])
            || (local_next[t] != 0 && (written >= 0) != (cycle - last_write[t] == STEPS)))
          fail($sformatf("tile %0d: %0d local register writes in cycle %0d, the last of local register %0d, expected %0s",
                         t, writes, cycle, written,
                         local_next[t] == 0 ? "none before local register 0 starts a translation"
                                            : $sformatf("local register %0d in cycle %0d", local_next[t],
                                                        last_write[t] + STEPS)));
        if (written == 0 && unexplained[t] >= cycle - FIRST_WRITE_EDGES)
          unexplained[t] = -1;
        if (written == GATE_LOCALS - 1)
          hold_end[t] = cycle + TILE_HOLD_EDGES;
        if (written >= 0) begin
          local_next[t] = (written + 1) % GATE_LOCALS;
          last_write[t] = cycle;
        end
      end

      // Tile clock: open through each translation and its hold, closed otherwise
      if (cycle <= low_edge + TILE_RESET_EDGES) begin
        hold_end[t] = 0;
        unexplained[t] = -1;
      end else begin
        if (!tile_edge && (local_next[t] != 0 || cycle <= hold_end[t]))
          fail($sformatf("tile %0d: clock stopped in cycle %0d, %0s", t, cycle,
                         local_next[t] != 0 ? "inside a translation"
                                            : $sformatf("%0d cycles before its hold ends", hold_end[t] - cycle + 1)));
        if (tile_edge && local_next[t] == 0 && cycle > hold_end[t] && unexplained[t] < 0)
          unexplained[t] = cycle;
        if (unexplained[t] >= 0 && cycle > unexplained[t] + FIRST_WRITE_EDGES)
          fail($sformatf("tile %0d: clock running from cycle %0d, with no translation in the %0d cycles after", t,
                         unexplained[t], FIRST_WRITE_EDGES));
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind fme_tb fme_tb_gate_checks u_gate_checks (
  .clk   (clk),
  .rst_n (rst_n),
  .cycle (cycle)
);

bind ICGx1_ASAP7_75t_L fme_tb_gate_probe u_gate_probe (.GCLK (GCLK));
