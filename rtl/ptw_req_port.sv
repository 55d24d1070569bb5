// ============================================================================
// ptw_req_port.sv : request port register and shared request pool
// ============================================================================

module ptw_req_port
  import ptw_pkg::*;
#(
  parameter int POOL    = 52,
  parameter int INDEX_W = $clog2(POOL),
  parameter int COUNT_W = $clog2(POOL + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          open,

  input  logic                          req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_W-1:0]              req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          req_ready,

  output logic [SLICES-1:0]             head_valid,
  output logic [SLICES-1:0]             bypass,
  output logic [SLICES-1:0][SREQ_W-1:0] head_data,
  output logic [SREQ_W-1:0]             port_data,
  input  logic [SLICES-1:0]             grant
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  logic              ready_q;
  logic              port_valid_q;
  logic [1:0]        port_slice_q;
  logic [SREQ_W-1:0] port_data_q;
  logic              accept;

  assign req_ready = ready_q & rst_n;
  assign accept    = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_slice_q <= slice_of(req_data[REQ_VA_LSB+12 +: VPN_W]);
    port_data_q  <= {req_data[REQ_ACC_LSB +: ACC_W],
                     req_data[REQ_TAG_LSB +: TAG_W],
                     req_data[REQ_CTX_LSB +: CTX_W],
                     req_data[REQ_VA_LSB+14 +: VPN_W-2]};
  end

  assign port_data = port_data_q;

  // --------------------------------------------------------------------------
  // List state
  // --------------------------------------------------------------------------
  // Each slice has an order list: its oldest request sits in a head register
  // and the rest are linked through the pool from first to last.
  logic [SLICES-1:0]                  head_valid_q;
  logic [SLICES-1:0][SREQ_W-1:0]      head_data_q;
  logic [SLICES-1:0]                  listed_q;
  logic [SLICES-1:0][INDEX_W-1:0]     first_q;
  logic [SLICES-1:0][INDEX_W-1:0]     last_q;

  logic [SLICES-1:0]                  arrive;
  logic [SLICES-1:0]                  list_empty;
  logic [SLICES-1:0]                  to_pool;
  logic [SLICES-1:0]                  refill;
  logic                               append;
  logic                               refilling;

  assign arrive     = port_valid_q ? (SLICES'(1) << port_slice_q) : '0;
  assign list_empty = ~head_valid_q & ~listed_q;
  assign bypass     = arrive & list_empty;
  assign to_pool    = arrive & ~list_empty;
  assign refill     = ~head_valid_q & listed_q;
  assign append     = |to_pool;
  assign refilling  = |refill;

  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;

  // --------------------------------------------------------------------------
  // Pool allocation
  // --------------------------------------------------------------------------
  logic [POOL-1:0]    free_q;
  logic [COUNT_W-1:0] free_count_q;
  logic [COUNT_W-1:0] free_count_next;
  logic [POOL-1:0]    alloc_select;
  logic [INDEX_W-1:0] alloc_index;

  assign alloc_select = free_q & ~(free_q - POOL'(1));

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < POOL; i++) begin
      alloc_index = alloc_index | (INDEX_W'(i) & {INDEX_W{alloc_select[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pool read for a refill
  // --------------------------------------------------------------------------
  logic [INDEX_W-1:0] read_index;
  logic [POOL-1:0]    read_select;
  logic [SREQ_W-1:0]  read_data;
  logic [INDEX_W-1:0] read_next;

  logic [POOL-1:0][SREQ_W-1:0]  pool_data;
  logic [POOL-1:0][INDEX_W-1:0] pool_next;

  always_comb begin
    read_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      read_index = read_index | (first_q[s] & {INDEX_W{refill[s]}});
    end
  end

  always_comb begin
    for (int i = 0; i < POOL; i++) begin
      read_select[i] = refilling & (read_index == INDEX_W'(i));
    end
  end

  always_comb begin
    read_data = '0;
    read_next = '0;
    for (int i = 0; i < POOL; i++) begin
      read_data = read_data | (pool_data[i] & {SREQ_W{read_select[i]}});
      read_next = read_next | (pool_next[i] & {INDEX_W{read_select[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Pool entries
  // --------------------------------------------------------------------------
  logic               link;
  logic [INDEX_W-1:0] link_index;

  assign link       = append & listed_q[port_slice_q];
  assign link_index = last_q[port_slice_q];

  for (genvar i = 0; i < POOL; i++) begin : gen_entry
    logic               data_clk;
    logic               next_clk;
    logic [SREQ_W-1:0]  data_word;
    logic [INDEX_W-1:0] next_word;

    assign pool_data[i] = data_word;
    assign pool_next[i] = next_word;

    ptw_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (append & alloc_select[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    ptw_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (link & (link_index == INDEX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge data_clk) begin
      data_word <= port_data_q;
    end

    always_ff @(posedge next_clk) begin
      next_word <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q       <= '1;
      free_count_q <= COUNT_W'(POOL);
    end else begin
      free_q       <= (free_q & ~(alloc_select & {POOL{append}})) | read_select;
      free_count_q <= free_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Head registers and list pointers
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : gen_list
    logic              head_clk;
    logic              single;
    logic [SREQ_W-1:0] head_word;

    assign head_data_q[s] = head_word;

    assign single = (first_q[s] == last_q[s]);

    ptw_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (refill[s] | bypass[s]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= refill[s] ? read_data : port_data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[s] <= 1'b0;
      end else if (refill[s]) begin
        head_valid_q[s] <= 1'b1;
      end else if (bypass[s]) begin
        head_valid_q[s] <= ~grant[s];
      end else if (grant[s]) begin
        head_valid_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        listed_q[s] <= 1'b0;
      end else if (to_pool[s]) begin
        listed_q[s] <= 1'b1;
      end else if (refill[s] & single) begin
        listed_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (to_pool[s] & (~listed_q[s] | (refill[s] & single))) begin
        first_q[s] <= alloc_index;
      end else if (refill[s]) begin
        first_q[s] <= read_next;
      end
      if (to_pool[s]) begin
        last_q[s] <= alloc_index;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // One request can be in the port register and one more can be accepted
  // before the registered ready falls, so two free entries are needed.
  assign free_count_next = free_count_q - COUNT_W'(append) + COUNT_W'(refilling);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open & (free_count_next >= COUNT_W'(2));
    end
  end

endmodule
