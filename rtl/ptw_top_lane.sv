// ============================================================================
// ptw_top_lane.sv : top registers facing one slice
// ============================================================================

module ptw_top_lane
  import ptw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Toward the slice
  input  logic              in_valid_d,
  input  logic              in_slot_d,
  input  logic [1:0]        in_port_d,
  input  logic [SREQ_W-1:0] in_data_d,
  input  logic              fetch_credit_d,
  input  logic              fill_valid_d,
  input  logic [3:0]        fill_walker_d,
  input  logic              fill_error_d,
  input  logic [63:0]       fill_data_d,
  input  logic              sd_valid_d,
  input  logic [SD_W-1:0]   sd_data_d,

  output logic              slice_rst_n,
  output logic              in_valid,
  output logic              in_slot,
  output logic [1:0]        in_port,
  output logic [SREQ_W-1:0] in_data,
  output logic              fetch_credit,
  output logic              fill_valid,
  output logic [3:0]        fill_walker,
  output logic              fill_error,
  output logic [63:0]       fill_data,
  output logic              sd_valid,
  output logic [SD_W-1:0]   sd_data,

  // From the slice
  input  logic              in_credit_d,
  input  logic              slot_req_d,
  input  logic [1:0]        slot_port_d,
  input  logic              slot_rsp_d,
  input  logic              sd_applied_d,
  input  logic              sd_drained_d,
  input  logic              sweep_done_d,

  output logic              in_credit,
  output logic              slot_req,
  output logic [1:0]        slot_port,
  output logic              slot_rsp,
  output logic              sd_applied,
  output logic              sd_drained,
  output logic              sweep_done
);

  // --------------------------------------------------------------------------
  // Slice reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Control toward the slice
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_slot      <= 1'b0;
      fetch_credit <= 1'b0;
      fill_valid   <= 1'b0;
      sd_valid     <= 1'b0;
    end else begin
      in_valid     <= in_valid_d;
      in_slot      <= in_slot_d;
      fetch_credit <= fetch_credit_d;
      fill_valid   <= fill_valid_d;
      sd_valid     <= sd_valid_d;
    end
  end

  // --------------------------------------------------------------------------
  // Data toward the slice
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    in_port     <= in_port_d;
    in_data     <= in_data_d;
    fill_walker <= fill_walker_d;
    fill_error  <= fill_error_d;
    fill_data   <= fill_data_d;
    sd_data     <= sd_data_d;
  end

  // --------------------------------------------------------------------------
  // From the slice
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit  <= 1'b0;
      slot_req   <= 1'b0;
      sd_applied <= 1'b0;
      sd_drained <= 1'b0;
      sweep_done <= 1'b0;
    end else begin
      in_credit  <= in_credit_d;
      slot_req   <= slot_req_d;
      sd_applied <= sd_applied_d;
      sd_drained <= sd_drained_d;
      sweep_done <= sweep_done_d;
    end
  end

  always_ff @(posedge clk) begin
    slot_port <= slot_port_d;
    slot_rsp  <= slot_rsp_d;
  end

endmodule
