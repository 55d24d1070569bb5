// ============================================================================
// ptw_slice_sd.sv : shootdown apply, drop marks and drain report
// ============================================================================

module ptw_slice_sd
  import ptw_pkg::*;
#(
  parameter int WALKERS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [1:0]               slice_id,

  // shootdown lane
  input  logic                     sd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SD_W-1:0]          sd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     sd_applied,
  output logic                     sd_drained,

  // shootdown being applied
  output logic                     sd_active,
  output logic [1:0]               sd_scope,
  output logic [CTX_W-1:0]         sd_ctx,
  output logic [33:0]              sd_vpn,
  output logic                     sd_page_here,

  // walkers
  input  logic [WALKERS-1:0]       walker_busy,
  input  logic [WALKERS-1:0]       walker_done,
  input  logic [WALKERS-1:0]       walker_dropped,
  input  logic [WALKERS-1:0]       walker_waiters,
  input  logic [WALKERS*CTX_W-1:0] walker_ctx,
  input  logic [WALKERS*34-1:0]    walker_vpn,
  output logic [WALKERS-1:0]       drop,

  // fills held back
  output logic [WALKERS-1:0]       fill_hold,
  input  logic [7:0]               fill_set,
  output logic                     fill_set_pending,

  // invalidation operations
  output logic                     inv_want,
  output logic                     inv_write,
  output logic [7:0]               inv_set,
  output logic [WAYS-1:0]          inv_ways,
  input  logic                     inv_take,
  input  logic                     inv_read_done,
  input  logic [7:0]               inv_read_set,
  input  logic [WAYS-1:0]          inv_read_match
);

  localparam int WRITES = 4;

  // --------------------------------------------------------------------------
  // Boundary register
  // --------------------------------------------------------------------------
  logic            arrive;
  logic [35:0]     vpn_full;
  logic            data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive <= 1'b0;
    end else begin
      arrive <= sd_valid;
    end
  end

  ptw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sd_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    vpn_full <= sd_data[INV_VPN_LSB +: VPN_W];
    sd_ctx   <= sd_data[INV_CTX_LSB +: CTX_W];
    sd_scope <= sd_data[INV_SCOPE_LSB +: 2];
  end

  assign sd_vpn       = vpn_full[35:2];
  assign sd_page_here = vpn_full[1:0] == low_bits_of(slice_id, vpn_full[35:2]);

  // --------------------------------------------------------------------------
  // Walks that the shootdown covers
  // --------------------------------------------------------------------------
  logic [WALKERS-1:0] covered;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      covered[w] = walker_busy[w]
                && (sd_scope[1]
                || (walker_ctx[w*CTX_W +: CTX_W] == sd_ctx
                && (sd_scope == SCOPE_CTX
                || (sd_page_here && walker_vpn[w*34 +: 34] == sd_vpn))));
    end
  end

  assign drop      = {WALKERS{arrive}} & covered;
  assign fill_hold = {WALKERS{sd_active}} & covered;

  // --------------------------------------------------------------------------
  // Invalidation pass
  // --------------------------------------------------------------------------
  logic [8:0]      next_set;
  logic [8:0]      last_set;
  logic [1:0]      in_flight;
  logic [7:0]      write_set  [WRITES];
  logic [WAYS-1:0] write_ways [WRITES];
  logic [1:0]      write_head;
  logic [1:0]      write_tail;
  logic [2:0]      write_count;
  logic            write_pending;
  logic            read_more;
  logic            push;
  logic            pop;
  logic            pass_done;

  assign last_set      = sd_scope != SCOPE_PAGE ? 9'd256 : {8'd0, sd_page_here};
  assign write_pending = write_count != 3'd0;
  assign read_more     = next_set != last_set
                      && {1'b0, in_flight} + write_count < 3'(WRITES);
  assign pass_done     = next_set == last_set && in_flight == 2'd0 && !write_pending;

  // Context and page scopes read a set and then clear only the ways that match.
  assign inv_want  = sd_active && (write_pending || read_more);
  assign inv_write = write_pending || sd_scope[1];
  assign inv_set   = write_pending          ? write_set[write_head]
                   : sd_scope == SCOPE_PAGE ? sd_vpn[7:0]
                   : next_set[7:0];
  assign inv_ways  = write_pending ? write_ways[write_head] : '1;

  assign pop  = inv_take && write_pending;
  assign push = inv_read_done && |inv_read_match;

  // Reads stop while a write is queued, so every set below next_set - 4 is done.
  assign fill_set_pending = sd_active && !pass_done
                         && (sd_scope == SCOPE_PAGE ? sd_page_here && fill_set == sd_vpn[7:0]
                                                    : {1'b0, fill_set} + 9'd4 >= next_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_set    <= 9'd0;
      in_flight   <= 2'd0;
      write_head  <= 2'd0;
      write_tail  <= 2'd0;
      write_count <= 3'd0;
    end else if (arrive) begin
      next_set    <= 9'd0;
      in_flight   <= 2'd0;
      write_head  <= 2'd0;
      write_tail  <= 2'd0;
      write_count <= 3'd0;
    end else begin
      if (inv_take && !write_pending) begin
        next_set <= next_set + 9'd1;
      end
      in_flight   <= in_flight + {1'b0, inv_take && !inv_write} - {1'b0, inv_read_done};
      write_count <= write_count + {2'd0, push} - {2'd0, pop};
      if (pop) begin
        write_head <= write_head + 2'd1;
      end
      if (push) begin
        write_tail <= write_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_set[write_tail]  <= inv_read_set;
      write_ways[write_tail] <= inv_read_match;
    end
  end

  // --------------------------------------------------------------------------
  // Responses owed from before the shootdown
  // --------------------------------------------------------------------------
  logic [WALKERS-1:0] owed;
  logic [1:0]         age;
  logic               apply;

  assign apply = sd_active && pass_done && owed == '0 && age == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      sd_active  <= 1'b0;
      owed       <= '0;
      age        <= 2'd0;
      sd_applied <= 1'b0;
    end else begin
      if (arrive) begin
        sd_active <= 1'b1;
        owed      <= walker_done & walker_waiters & ~covered;
        age       <= 2'd0;
      end else begin
        owed      <= owed & walker_done & walker_waiters;
        if (age != 2'd3) begin
          age <= age + 2'd1;
        end
        if (apply) begin
          sd_active <= 1'b0;
        end
      end
      sd_applied <= apply;
    end
  end

  // --------------------------------------------------------------------------
  // Drain of earlier walks
  // --------------------------------------------------------------------------
  logic [WALKERS-1:0] drain_mask [SD_SLOTS];
  logic [2:0]         drain_head;
  logic [2:0]         drain_tail;
  logic [3:0]         drain_count;
  logic               drain_pop;
  logic [WALKERS-1:0] live;

  // The newest entry waits until its shootdown is applied, so both pulses keep order.
  assign live      = walker_busy & ~walker_dropped & ~drop;
  assign drain_pop = drain_count != 4'd0
                  && drain_mask[drain_head] == '0
                  && !(sd_active && drain_count == 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_head  <= 3'd0;
      drain_tail  <= 3'd0;
      drain_count <= 4'd0;
      sd_drained  <= 1'b0;
      for (int k = 0; k < SD_SLOTS; k++) begin
        drain_mask[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SD_SLOTS; k++) begin
        drain_mask[k] <= drain_mask[k] & live;
      end
      if (arrive) begin
        drain_mask[drain_tail] <= live;
        drain_tail             <= drain_tail + 3'd1;
      end
      if (drain_pop) begin
        drain_head <= drain_head + 3'd1;
      end
      drain_count <= drain_count + {3'd0, arrive} - {3'd0, drain_pop};
      sd_drained  <= drain_pop;
    end
  end

endmodule
