// ============================================================================
// power_window_end.sv : ends a bench run where an activity window closes
// ============================================================================

`timescale 1ns/1ps

module power_window_end;

  longint end_ps;

  // The bench prints the window's closing figures at its end time, so the
  // run stops one step later
  initial
    if ($value$plusargs("power_end_ps=%d", end_ps)) begin
      #((end_ps + 1) / 1000.0);
      $finish;
    end

endmodule
