// ============================================================================
// ptw_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan shift drives the reset straight from the pin. The select is built
  // from kit cells, because a mapped mux may gain the consensus term
  // rst_n & stage2_n, through which the raw pin reaches the registers with
  // scan_mode at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage2_n),
    .Y  (rst_sync_n)
  );

endmodule
