// ============================================================================
// ptw_req_port.sv : request port register and shared request pool
// ============================================================================

module ptw_req_port
  import ptw_pkg::*;
#(
  parameter int POOL    = 44,
  parameter int INDEX_W = $clog2(POOL),
  parameter int COUNT_W = $clog2(POOL + 1),
  parameter int GROUP   = 8,
  parameter int GROUPS  = (POOL + GROUP - 1) / GROUP
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ready_rst_n,
  input  logic                          scan_en,
  input  logic                          open,

  input  logic                          req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REQ_W-1:0]              req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          req_ready,

  output logic [SLICES-1:0]             offer_valid,
  output logic [SLICES-1:0][SREQ_W-1:0] offer_data,
  input  logic [SLICES-1:0]             grant
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The slice of the request is decoded on the input side, so the matching
  // sees the arrival as one register bit per slice.
  logic              ready_q;
  logic [SLICES-1:0] arrive_q;
  logic [SREQ_W-1:0] port_data_q;
  logic              accept;

  assign req_ready = ready_q & ready_rst_n;
  assign accept    = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !accept) begin
      arrive_q <= '0;
    end else begin
      arrive_q <= SLICES'(1) << slice_of(req_data[REQ_VA_LSB+12 +: VPN_W]);
    end
  end

  always_ff @(posedge clk) begin
    port_data_q <= {req_data[REQ_ACC_LSB +: ACC_W],
                    req_data[REQ_TAG_LSB +: TAG_W],
                    req_data[REQ_CTX_LSB +: CTX_W],
                    req_data[REQ_VA_LSB+14 +: VPN_W-2]};
  end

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

  logic [SLICES-1:0]                  list_empty;
  logic [SLICES-1:0]                  bypass;
  logic [SLICES-1:0]                  to_pool;
  logic [SLICES-1:0]                  refill;
  logic                               append;
  logic                               refilling;

  assign list_empty = ~head_valid_q & ~listed_q;
  assign bypass     = arrive_q & list_empty;
  assign to_pool    = arrive_q & ~list_empty;
  assign refill     = ~head_valid_q & listed_q;
  assign append     = |to_pool;
  assign refilling  = |refill;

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
  // Offers to the matching
  // --------------------------------------------------------------------------
  // A list offers its head register, else the entry that its refill reads
  // this cycle, else the request in the port register when the list is empty.
  // A refill that is granted goes straight to the slice, so a list can be
  // granted in consecutive cycles.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      offer_valid[s] = head_valid_q[s] | refill[s] | bypass[s];
      if (head_valid_q[s]) begin
        offer_data[s] = head_data_q[s];
      end else if (listed_q[s]) begin
        offer_data[s] = read_data;
      end else begin
        offer_data[s] = port_data_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pool allocation
  // --------------------------------------------------------------------------
  // The next entry to allocate is held ready in spare_q, so an append needs
  // no search. free_q marks the free entries other than the spare, and a
  // search over it in groups of eight refills the spare after each use.
  logic [POOL-1:0]                 free_q;
  logic [COUNT_W-1:0]              free_count_q;
  logic [COUNT_W-1:0]              free_count_next;
  logic                            spare_valid_q;
  logic [INDEX_W-1:0]              spare_q;
  logic                            spare_load;
  logic                            spare_from_read;
  logic [GROUPS*GROUP-1:0]         free_padded;
  logic [GROUPS-1:0]               group_any;
  logic [GROUPS-1:0]               group_first;
  logic [GROUPS*GROUP-1:0]         first_mask;
  logic [INDEX_W-1:0]              first_index;
  logic                            free_any;

  assign free_padded = (GROUPS*GROUP)'(free_q);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_padded[g*GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & GROUPS'((1 << g) - 1));
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < GROUP; k++) begin
        first_mask[g*GROUP+k] = group_first[g] & free_padded[g*GROUP+k]
                              & ~|(free_padded[g*GROUP +: GROUP] & GROUP'((1 << k) - 1));
      end
    end
  end

  always_comb begin
    first_index = '0;
    for (int i = 0; i < POOL; i++) begin
      first_index = first_index | (INDEX_W'(i) & {INDEX_W{first_mask[i]}});
    end
  end

  assign free_any        = |group_any;
  assign spare_load      = ~spare_valid_q | append;
  assign spare_from_read = spare_load & ~free_any & refilling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b1;
      spare_q       <= '0;
    end else if (spare_load) begin
      spare_valid_q <= free_any | refilling;
      spare_q       <= free_any ? first_index : read_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q       <= {{(POOL-1){1'b1}}, 1'b0};
      free_count_q <= COUNT_W'(POOL);
    end else begin
      free_q       <= (free_q & ~(first_mask[POOL-1:0] & {POOL{spare_load}}))
                    | (read_select & {POOL{~spare_from_read}});
      free_count_q <= free_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Pool entries
  // --------------------------------------------------------------------------
  logic               link;
  logic [INDEX_W-1:0] link_index;

  always_comb begin
    link_index = '0;
    for (int s = 0; s < SLICES; s++) begin
      link_index = link_index | (last_q[s] & {INDEX_W{to_pool[s]}});
    end
  end

  assign link = |(to_pool & listed_q);

  for (genvar i = 0; i < POOL; i++) begin : gen_entry
    logic               data_clk;
    logic               next_clk;
    logic [SREQ_W-1:0]  data_word;
    logic [INDEX_W-1:0] next_word;

    assign pool_data[i] = data_word;
    assign pool_next[i] = next_word;

    ptw_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (append & (spare_q == INDEX_W'(i))),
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
      next_word <= spare_q;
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
      end else if (refill[s] | bypass[s]) begin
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
        first_q[s] <= spare_q;
      end else if (refill[s]) begin
        first_q[s] <= read_next;
      end
      if (to_pool[s]) begin
        last_q[s] <= spare_q;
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
