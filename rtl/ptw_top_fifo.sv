// ============================================================================
// ptw_top_fifo.sv : synchronous FIFO with one-hot pointers
// ============================================================================

module ptw_top_fifo #(
  parameter int WIDTH   = 8,
  parameter int DEPTH   = 4,
  parameter bit GATED   = 1'b1,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0]            write_ring;
  logic [DEPTH-1:0]            read_ring;
  logic [COUNT_W-1:0]          count_q;
  logic                        filled_q;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  // The empty flag has a register of its own, so that head_valid comes
  // straight from a flop into the allocators that read it.
  logic do_pop;

  assign do_pop = pop & filled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ring <= DEPTH'(1);
      read_ring  <= DEPTH'(1);
      count_q    <= '0;
      filled_q   <= 1'b0;
    end else begin
      if (push) begin
        write_ring <= {write_ring[DEPTH-2:0], write_ring[DEPTH-1]};
      end
      if (do_pop) begin
        read_ring <= {read_ring[DEPTH-2:0], read_ring[DEPTH-1]};
      end
      if (push & ~do_pop) begin
        count_q  <= count_q + COUNT_W'(1);
        filled_q <= 1'b1;
      end else if (do_pop & ~push) begin
        count_q  <= count_q - COUNT_W'(1);
        filled_q <= (count_q != COUNT_W'(1));
      end
    end
  end

  assign count      = count_q;
  assign head_valid = filled_q;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] word;

    assign storage[i] = word;

    if (GATED) begin : gen_gated
      logic entry_clk;

      ptw_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & write_ring[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        if (push & write_ring[i]) begin
          word <= push_data;
        end
      end
    end
  end

  // Read select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (storage[i] & {WIDTH{read_ring[i]}});
    end
  end

endmodule
