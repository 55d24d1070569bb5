// ============================================================================
// ptw_async_fifo.sv : asynchronous FIFO with Gray pointers
// ============================================================================

module ptw_async_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              scan_en,

  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_push,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_full,
  output logic [ADDR_W:0]   write_used,
  output logic              write_clear,

  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_pop,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_clear
);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] value);
    logic [ADDR_W:0] result;
    result[ADDR_W] = value[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Clear handshake
  // --------------------------------------------------------------------------
  // A side in reset asks the other side to clear and keeps asking until it has
  // seen that side clearing for three cycles after its own reset ended. A side
  // zeroes its pointers only while it sees the other side clearing, because the
  // other side then ignores them, so a pointer never jumps in view of a live
  // synchronizer.
  logic       write_request;
  logic       write_pending;
  logic [1:0] write_seen_count;
  logic       write_sees_clear;
  logic       write_sees_request;
  logic       read_request;
  logic       read_pending;
  logic [1:0] read_seen_count;
  logic       read_sees_clear;
  logic       read_sees_request;

  // Each side registers what it sends, because its clear is an OR of two
  // registers, which can glitch as the synchronizer samples it.
  logic       write_sent_clear;
  logic       write_sent_request;
  logic       read_sent_clear;
  logic       read_sent_request;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_sent_clear   <= 1'b1;
      write_sent_request <= 1'b1;
    end else begin
      write_sent_clear   <= write_clear;
      write_sent_request <= write_request;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_sent_clear   <= 1'b1;
      read_sent_request <= 1'b1;
    end else begin
      read_sent_clear   <= read_clear;
      read_sent_request <= read_request;
    end
  end

  ptw_sync #(.WIDTH(2)) u_sync_to_write (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     ({read_sent_clear, read_sent_request}),
    .q     ({write_sees_clear, write_sees_request})
  );

  ptw_sync #(.WIDTH(2)) u_sync_to_read (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({write_sent_clear, write_sent_request}),
    .q     ({read_sees_clear, read_sees_request})
  );

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pending    <= 1'b1;
      write_seen_count <= '0;
    end else if (write_pending) begin
      if (!write_sees_clear) begin
        write_seen_count <= '0;
      end else if (write_seen_count == 2'd3) begin
        write_pending <= 1'b0;
      end else begin
        write_seen_count <= write_seen_count + 2'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pending    <= 1'b1;
      read_seen_count <= '0;
    end else if (read_pending) begin
      if (!read_sees_clear) begin
        read_seen_count <= '0;
      end else if (read_seen_count == 2'd3) begin
        read_pending <= 1'b0;
      end else begin
        read_seen_count <= read_seen_count + 2'd1;
      end
    end
  end

  assign write_request = ~write_rst_n | write_pending;
  assign read_request  = ~read_rst_n | read_pending;
  assign write_clear   = write_request | write_sees_request;
  assign read_clear    = read_request | read_sees_request;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_gray_at_write;
  logic            write_take;

  ptw_sync #(.WIDTH(ADDR_W + 1)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (~write_clear),
    .d     (read_gray),
    .q     (read_gray_at_write)
  );

  assign write_full = write_clear
                    | (write_gray == {~read_gray_at_write[ADDR_W:ADDR_W-1],
                                      read_gray_at_write[ADDR_W-2:0]});
  assign write_take = write_push & ~write_full;
  assign write_used = write_binary - from_gray(read_gray_at_write);

  always_ff @(posedge write_clk) begin
    if (write_clear & write_sees_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_take) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // Storage
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign storage[i] = word;

    ptw_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_take & (write_binary[ADDR_W-1:0] == ADDR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [ADDR_W:0] read_binary;
  logic [ADDR_W:0] write_gray_at_read;

  ptw_sync #(.WIDTH(ADDR_W + 1)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (~read_clear),
    .d     (write_gray),
    .q     (write_gray_at_read)
  );

  assign read_valid = ~read_clear & (read_gray != write_gray_at_read);
  assign read_data  = storage[read_binary[ADDR_W-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear & read_sees_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop & read_valid) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

endmodule
