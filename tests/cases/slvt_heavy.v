// ============================================================================
// slvt_heavy.v : partition netlist with three of five cells in SLVT
// ============================================================================

module ptw_slice (core_clk, a, b, y);
 input core_clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(core_clk), .D(n3), .QN(n4));
 INVx1_ASAP7_75t_R g4 (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
 FILLER_ASAP7_75t_SL fill1 ();
endmodule
