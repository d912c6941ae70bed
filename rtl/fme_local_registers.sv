// ============================================================================
// fme_local_registers.sv : 25 gated local registers and read port
// ============================================================================

module fme_local_registers
  import fme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write_enable,
  input  logic [4:0]          write_index,
  input  logic [SUM_BITS-1:0] write_value,
  input  logic [4:0]          read_index,
  output logic [SUM_BITS-1:0] read_value
);

  localparam int COMPONENTS   = 25;
  localparam int READ_ENTRIES = 32;

  logic [SUM_BITS-1:0] local_value [READ_ENTRIES];

  // One clock gate per register, open in reset
  for (genvar j = 0; j < COMPONENTS; j++) begin : g_local
    logic                gate_enable;
    logic                local_clock;
    logic [SUM_BITS-1:0] value;

    assign gate_enable = (write_enable && write_index == 5'(j)) || !rst_n;

    fme_clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .clk_out     (local_clock)
    );

    always_ff @(posedge local_clock) begin
      value <= write_value;
    end

    assign local_value[j] = value;
  end

  // Indexes past 24 read zero, so the read is defined for every index
  for (genvar j = COMPONENTS; j < READ_ENTRIES; j++) begin : g_unused
    assign local_value[j] = '0;
  end

  // Read register, shared by the seed and the drain
  always_ff @(posedge clk) begin
    read_value <= local_value[read_index];
  end

endmodule
