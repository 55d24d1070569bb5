// ============================================================================
// ptw_ctx_table.sv : context root pointers in two SRAMs
// ============================================================================

module ptw_ctx_table
  import ptw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                sweep_done,

  // Walk reads from the fetch arbiter
  input  logic                read_valid,
  input  logic [CTX_W-1:0]    read_ctx,
  input  logic [AXI_ID_W-1:0] read_tag,
  output logic                read_ready,
  output logic                result_valid,
  output logic [AXI_ID_W-1:0] result_tag,
  output logic [63:0]         result_data,

  // Configuration access
  input  logic                write_valid,
  input  logic [CTX_W-1:0]    write_ctx,
  input  logic [63:0]         write_data,
  output logic                write_done,
  input  logic                lookup_valid,
  input  logic [CTX_W-1:0]    lookup_ctx,
  output logic                lookup_done,
  output logic [63:0]         lookup_data
);

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic [7:0] sweep_index_q;
  logic       sweeping_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index_q <= '0;
      sweeping_q    <= 1'b1;
    end else if (sweeping_q) begin
      sweep_index_q <= sweep_index_q + 8'd1;
      sweeping_q    <= (sweep_index_q != 8'd255);
    end
  end

  assign sweep_done = ~sweeping_q;
  assign read_ready = ~sweeping_q & ~write_valid & ~lookup_valid;

  // --------------------------------------------------------------------------
  // SRAM input registers
  // --------------------------------------------------------------------------
  // Even contexts are in SRAM 0 and odd ones in SRAM 1.
  logic [1:0]          enable_q;
  logic                write_q;
  logic [7:0]          address_q;
  logic [63:0]         write_data_q;
  logic                walk_read_a_q;
  logic                lookup_a_q;
  logic                write_a_q;
  logic                bank_a_q;
  logic [AXI_ID_W-1:0] tag_a_q;
  logic                walk_read;

  assign walk_read = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q      <= '0;
      write_q       <= 1'b0;
      walk_read_a_q <= 1'b0;
      lookup_a_q    <= 1'b0;
      write_a_q     <= 1'b0;
    end else begin
      if (sweeping_q) begin
        enable_q <= 2'b11;
        write_q  <= 1'b1;
      end else if (write_valid) begin
        enable_q <= write_ctx[0] ? 2'b10 : 2'b01;
        write_q  <= 1'b1;
      end else if (lookup_valid) begin
        enable_q <= lookup_ctx[0] ? 2'b10 : 2'b01;
        write_q  <= 1'b0;
      end else if (walk_read) begin
        enable_q <= read_ctx[0] ? 2'b10 : 2'b01;
        write_q  <= 1'b0;
      end else begin
        enable_q <= 2'b00;
        write_q  <= 1'b0;
      end
      walk_read_a_q <= walk_read;
      lookup_a_q    <= ~sweeping_q & ~write_valid & lookup_valid;
      write_a_q     <= ~sweeping_q & write_valid;
    end
  end

  logic write_data_clk;

  ptw_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (sweeping_q | write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_data & {64{~sweeping_q}};
  end

  always_ff @(posedge clk) begin
    if (sweeping_q) begin
      address_q    <= sweep_index_q;
    end else if (write_valid) begin
      address_q    <= write_ctx[CTX_W-1:1];
    end else if (lookup_valid) begin
      address_q    <= lookup_ctx[CTX_W-1:1];
    end else if (walk_read) begin
      address_q    <= read_ctx[CTX_W-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      tag_a_q  <= read_tag;
      bank_a_q <= read_ctx[0];
    end else if (lookup_valid) begin
      bank_a_q <= lookup_ctx[0];
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------
  logic [1:0][63:0] read_word;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    ptw_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable_q[b]),
      .write      (write_q),
      .address    (address_q),
      .write_data (write_data_q),
      .read_data  (read_word[b])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  logic                walk_read_b_q;
  logic                lookup_b_q;
  logic                write_b_q;
  logic                bank_b_q;
  logic [AXI_ID_W-1:0] tag_b_q;
  logic                walk_read_c_q;
  logic                lookup_c_q;
  logic [63:0]         data_c_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read_b_q <= 1'b0;
      lookup_b_q    <= 1'b0;
      write_b_q     <= 1'b0;
      walk_read_c_q <= 1'b0;
      lookup_c_q    <= 1'b0;
    end else begin
      walk_read_b_q <= walk_read_a_q;
      lookup_b_q    <= lookup_a_q;
      write_b_q     <= write_a_q;
      walk_read_c_q <= walk_read_b_q;
      lookup_c_q    <= lookup_b_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_b_q <= bank_a_q;
    tag_b_q  <= tag_a_q;
  end

  logic result_clk;

  ptw_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (walk_read_b_q | lookup_b_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tag <= tag_b_q;
    data_c_q   <= read_word[bank_b_q];
  end

  assign result_valid = walk_read_c_q;
  assign result_data  = data_c_q;
  assign write_done   = write_b_q;
  assign lookup_done  = lookup_c_q;
  assign lookup_data  = data_c_q;

endmodule
