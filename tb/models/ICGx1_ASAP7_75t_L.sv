// ============================================================================
// ICGx1_ASAP7_75t_L.sv : simulation model of the latch-based clock gate
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while CLK is low, so the enable cannot glitch the gated clock
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
