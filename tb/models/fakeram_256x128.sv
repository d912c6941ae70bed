// ============================================================================
// fakeram_256x128.sv : simulation model of the kit's 256 x 128 SRAM
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Simulator kind
  // An unknown value reads back as unknown only in a four-state simulator. In a two-state one the read
  // port returns a changing pattern instead, so that a design using stale read data still fails.
  logic probe;
  logic four_state;
  logic [127:0] noise;

  initial begin
    probe = 1'bx;
    four_state = (probe === 1'bx);
    noise = {4{32'h5A3C_96E1}};
  end

  // Port
  always @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]};
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= four_state ? 'x : noise;
    end else if (ce_in === 1'b0) begin
      rd_out <= four_state ? 'x : noise;
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0)
        mem[addr_in] <= 'x;
    end
  end

endmodule
