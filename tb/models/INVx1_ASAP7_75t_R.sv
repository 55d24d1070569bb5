// ============================================================================
// INVx1_ASAP7_75t_R.sv : simulation model of the inverter
// ============================================================================

`timescale 1ns/1ps

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
