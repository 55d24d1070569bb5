// ============================================================================
// ptw_rsp_port.sv : response output register
// ============================================================================

module ptw_rsp_port
  import ptw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             head_valid,
  input  logic [RSP_W-1:0] head_data,
  output logic             pop,
  output logic             handover,

  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_data,
  input  logic             rsp_ready
);

  logic free;

  assign free     = ~rsp_valid | rsp_ready;
  assign pop      = free & head_valid;
  assign handover = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (free) begin
      rsp_valid <= head_valid;
    end
  end

  // The data register is gated rather than enabled, so rsp_ready drives one
  // gate instead of a select on every bit.
  logic data_clk;

  ptw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rsp_data <= head_data;
  end

endmodule
