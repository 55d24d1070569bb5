// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 single-port SRAM
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];

  // A write replaces the word, and a read in the same cycle returns the old one.
  // With the macro disabled the output is unknown, as on the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
