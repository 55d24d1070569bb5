// ============================================================================
// ptw_rr_arbiter.sv : round-robin pick of one request
// ============================================================================

module ptw_rr_arbiter #(
  parameter int N       = 8,
  parameter int INDEX_W = $clog2(N)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [N-1:0]       request,
  input  logic               advance,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] last;
  logic               upper_any;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] lower_index;

  // first request above the last grant, else the first of all
  always_comb begin
    upper_any   = 1'b0;
    upper_index = '0;
    lower_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        lower_index = INDEX_W'(i);
        if (INDEX_W'(i) > last) begin
          upper_any   = 1'b1;
          upper_index = INDEX_W'(i);
        end
      end
    end
  end

  assign any   = |request;
  assign index = upper_any ? upper_index : lower_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= INDEX_W'(N - 1);
    end else if (advance && any) begin
      last <= index;
    end
  end

endmodule
