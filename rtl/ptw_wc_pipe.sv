// ============================================================================
// ptw_wc_pipe.sv : walk-cache lookup, fill and invalidation pipeline
// ============================================================================

module ptw_wc_pipe
  import ptw_pkg::*;
#(
  parameter int WALKERS     = 8,
  parameter int WALKER_IX_W = $clog2(WALKERS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  output logic                     sweep_done,

  // item for the SRAM cycle
  input  logic                     lane_fresh,
  input  logic                     lane_entry_item,
  input  logic                     lane_relook,
  input  logic                     lane_response,
  input  logic                     lane_sram_free,
  input  logic [3:0]               lane_entry,
  input  logic [1:0]               lane_port,
  input  logic [SREQ_W-1:0]        lane_data,
  input  logic [WALKER_IX_W-1:0]   lane_walker,
  input  logic                     lane_promoted,

  // hit register
  output logic                     hit_fresh,
  output logic                     hit_entry_item,
  output logic                     hit_relook,
  output logic                     hit_response,
  output logic [3:0]               hit_entry,
  output logic [1:0]               hit_port,
  output logic [SREQ_W-1:0]        hit_data,
  output logic [WALKER_IX_W-1:0]   hit_walker,
  output logic                     hit_promoted,
  output logic                     hit,
  output logic [47:0]              hit_pte,

  // shootdown being applied
  input  logic                     sd_active,
  input  logic [1:0]               sd_scope,
  input  logic [CTX_W-1:0]         sd_ctx,
  input  logic [33:0]              sd_vpn,
  input  logic                     sd_page_here,

  // invalidation operations
  input  logic                     inv_want,
  input  logic                     inv_write,
  input  logic [7:0]               inv_set,
  input  logic [WAYS-1:0]          inv_ways,
  output logic                     inv_take,
  output logic                     inv_read_done,
  output logic [7:0]               inv_read_set,
  output logic [WAYS-1:0]          inv_read_match,

  // fills
  input  logic [WALKERS-1:0]       walker_fill_need,
  input  logic [WALKERS-1:0]       fill_hold,
  output logic [7:0]               fill_set,
  input  logic                     fill_set_pending,
  input  logic [WALKERS*CTX_W-1:0] walker_ctx,
  input  logic [WALKERS*34-1:0]    walker_vpn,
  input  logic [WALKERS*64-1:0]    walker_pte,
  output logic [WALKERS-1:0]       fill_written,
  output logic                     generic_want
);

  // --------------------------------------------------------------------------
  // Reset sweep
  // --------------------------------------------------------------------------
  logic [7:0] sweep_set;
  logic       sweeping;

  assign sweeping = !sweep_done && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_set  <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set  <= sweep_set + 8'd1;
      sweep_done <= sweep_set == 8'd255;
    end
  end

  // --------------------------------------------------------------------------
  // Fill engine
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FILL_IDLE  = 2'd0,
    FILL_READ  = 2'd1,
    FILL_WAIT  = 2'd2,
    FILL_WRITE = 2'd3
  } fill_state_t;

  fill_state_t            fill_state;
  logic [WALKER_IX_W-1:0] fill_walker;
  logic [1:0]             fill_way;
  logic [1:0]             victim;
  logic                   fill_pick_any;
  logic [WALKER_IX_W-1:0] fill_pick;
  logic                   fill_want;
  logic                   fill_take;
  logic                   fill_abort;
  logic                   fill_need;
  logic                   fill_held;
  logic                   fill_stop;
  logic                   fill_clear;
  logic                   fill_ready;
  logic                   fill_turn;
  logic [CTX_W-1:0]       fill_ctx;
  logic [33:0]            fill_vpn;
  logic [63:0]            fill_pte;
  logic [127:0]           fill_word;

  logic                   read_fill;
  logic [WAYS-1:0]        read_match;
  logic [WAYS-1:0]        read_valid;

  ptw_rr_arbiter #(
    .N (WALKERS)
  ) u_fill_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (walker_fill_need & ~fill_hold),
    .advance (fill_state == FILL_IDLE),
    .any     (fill_pick_any),
    .index   (fill_pick)
  );

  always_comb begin
    fill_need = 1'b0;
    fill_held = 1'b0;
    fill_ctx  = '0;
    fill_vpn  = '0;
    fill_pte  = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (fill_walker == WALKER_IX_W'(w)) begin
        fill_need = walker_fill_need[w];
        fill_held = fill_hold[w];
        fill_ctx  = walker_ctx[w*CTX_W +: CTX_W];
        fill_vpn  = walker_vpn[w*34 +: 34];
        fill_pte  = walker_pte[w*64 +: 64];
      end
    end
  end

  assign fill_word  = {28'd0, fill_pte, fill_vpn[33:8], fill_ctx, 1'b1};
  assign fill_want  = fill_state == FILL_READ || fill_state == FILL_WRITE;
  assign fill_set   = fill_vpn[7:0];
  assign fill_stop  = fill_held || fill_set_pending;
  assign fill_abort = !fill_need || fill_stop;
  assign fill_ready = fill_want && fill_clear;

  // A shootdown holds back a fill whose page it covers and a fill to a set that
  // its pass has not finished. The check is registered away from the SRAM
  // inputs, so a fill takes the SRAM only from its second cycle in FILL_READ.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_clear <= 1'b0;
    end else begin
      fill_clear <= fill_state != FILL_IDLE && !fill_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state  <= FILL_IDLE;
      fill_walker <= '0;
      fill_way    <= 2'd0;
      victim      <= 2'd0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_pick_any) begin
            fill_state  <= FILL_READ;
            fill_walker <= fill_pick;
          end
        end

        FILL_READ: begin
          if (fill_abort) begin
            fill_state <= FILL_IDLE;
          end else if (fill_take) begin
            fill_state <= FILL_WAIT;
          end
        end

        // The page already present keeps its way, so no set holds it twice.
        FILL_WAIT: begin
          if (fill_abort) begin
            fill_state <= FILL_IDLE;
          end else if (read_fill) begin
            fill_state <= FILL_WRITE;
            if (|read_match) begin
              fill_way <= read_match[3] ? 2'd3 : read_match[2] ? 2'd2
                        : read_match[1] ? 2'd1 : 2'd0;
            end else if (!(&read_valid)) begin
              fill_way <= !read_valid[0] ? 2'd0 : !read_valid[1] ? 2'd1
                        : !read_valid[2] ? 2'd2 : 2'd3;
            end else begin
              fill_way <= victim;
              victim   <= victim + 2'd1;
            end
          end
        end

        FILL_WRITE: begin
          if (fill_abort || fill_take) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      fill_written[w] = fill_take && fill_state == FILL_WRITE
                     && fill_walker == WALKER_IX_W'(w);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM operation
  // --------------------------------------------------------------------------
  logic                lookup;
  logic                inv_go;
  logic                fill_go;
  logic [WAYS-1:0]     ram_enable;
  logic                ram_write;
  logic [7:0]          ram_address;
  logic [127:0]        ram_write_data;
  logic [127:0]        ram_read_data [WAYS];

  assign lookup    = !sweeping && (lane_fresh || lane_relook);
  assign inv_go    = !sweeping && lane_sram_free && inv_want && !(fill_ready && fill_turn);
  assign fill_go   = !sweeping && lane_sram_free && fill_ready && fill_need && (!inv_want || fill_turn);
  assign inv_take  = inv_go;
  assign fill_take = fill_go;

  // Fills and an invalidation pass take turns at the free slots, so that a
  // context pass of 256 sets does not keep finished walkers from retiring.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_turn <= 1'b0;
    end else if (fill_go) begin
      fill_turn <= 1'b0;
    end else if (inv_go && fill_ready) begin
      fill_turn <= 1'b1;
    end
  end

  assign generic_want = inv_want || fill_want;

  always_comb begin
    ram_address    = fill_vpn[7:0];
    ram_write      = 1'b0;
    ram_enable     = '0;
    ram_write_data = '0;
    if (sweeping) begin
      ram_address = sweep_set;
      ram_write   = 1'b1;
      ram_enable  = '1;
    end else if (lookup) begin
      ram_address = lane_data[SREQ_VPN_LSB +: 8];
      ram_enable  = '1;
    end else if (inv_go) begin
      ram_address = inv_set;
      ram_write   = inv_write;
      ram_enable  = inv_write ? inv_ways : '1;
    end else if (fill_go) begin
      ram_write   = fill_state == FILL_WRITE;
      if (fill_state == FILL_WRITE) begin
        ram_enable     = WAYS'(1) << fill_way;
        ram_write_data = fill_word;
      end else begin
        ram_enable     = '1;
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ptw_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (ram_enable[w]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[w])
    );
  end

  // --------------------------------------------------------------------------
  // SRAM input stage
  // --------------------------------------------------------------------------
  logic                   s1_fresh;
  logic                   s1_entry_item;
  logic                   s1_relook;
  logic                   s1_response;
  logic                   s1_lookup;
  logic                   s1_inv_read;
  logic                   s1_fill_read;
  logic [3:0]             s1_entry;
  logic [1:0]             s1_port;
  logic [SREQ_W-1:0]      s1_data;
  logic [WALKER_IX_W-1:0] s1_walker;
  logic                   s1_promoted;
  logic [7:0]             s1_set;
  logic [CTX_W-1:0]       s1_key_ctx;
  logic [WC_TAG_W-1:0]    s1_key_tag;
  logic                   s1_any_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_fresh      <= 1'b0;
      s1_entry_item <= 1'b0;
      s1_relook     <= 1'b0;
      s1_response   <= 1'b0;
      s1_lookup     <= 1'b0;
      s1_inv_read   <= 1'b0;
      s1_fill_read  <= 1'b0;
    end else begin
      s1_fresh      <= lane_fresh && !sweeping;
      s1_entry_item <= lane_entry_item && !sweeping;
      s1_relook     <= lane_relook && !sweeping;
      s1_response   <= lane_response && !sweeping;
      s1_lookup     <= lookup;
      s1_inv_read   <= inv_go && !inv_write;
      s1_fill_read  <= fill_go && fill_state == FILL_READ;
    end
  end

  always_ff @(posedge clk) begin
    s1_entry    <= lane_entry;
    s1_port     <= lane_port;
    s1_data     <= lane_data;
    s1_walker   <= lane_walker;
    s1_promoted <= lane_promoted;
    s1_set      <= ram_address;
    if (lookup) begin
      s1_key_ctx <= lane_data[SREQ_CTX_LSB +: CTX_W];
      s1_key_tag <= lane_data[SREQ_VPN_LSB + 8 +: WC_TAG_W];
      s1_any_tag <= 1'b0;
    end else if (inv_go) begin
      s1_key_ctx <= sd_ctx;
      s1_key_tag <= sd_vpn[33:8];
      s1_any_tag <= sd_scope == SCOPE_CTX;
    end else begin
      s1_key_ctx <= fill_ctx;
      s1_key_tag <= fill_vpn[33:8];
      s1_any_tag <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tag compare and way select
  // --------------------------------------------------------------------------
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_valid;
  logic [47:0]     way_pte;
  logic            forced_miss;
  logic            sd_ctx_match;
  logic            sd_page_match;

  // Lookups that a pending shootdown covers miss, so no stale entry is returned.
  assign sd_ctx_match  = s1_data[SREQ_CTX_LSB +: CTX_W] == sd_ctx;
  assign sd_page_match = sd_page_here && s1_data[SREQ_VPN_LSB +: 34] == sd_vpn;
  assign forced_miss   = sd_active
                      && (sd_scope[1]
                      || (sd_ctx_match && (sd_scope == SCOPE_CTX || sd_page_match)));

  always_comb begin
    way_pte = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = ram_read_data[w][WC_VALID_BIT];
      way_match[w] = ram_read_data[w][WC_VALID_BIT]
                  && ram_read_data[w][WC_CTX_LSB +: CTX_W] == s1_key_ctx
                  && (s1_any_tag || ram_read_data[w][WC_TAG_LSB +: WC_TAG_W] == s1_key_tag);
      way_pte      = way_pte | ({48{way_match[w]}}
                             & {ram_read_data[w][WC_PTE_LSB + 52 +: 12],
                                ram_read_data[w][WC_PTE_LSB + 12 +: 36]});
    end
  end

  // --------------------------------------------------------------------------
  // Hit register
  // --------------------------------------------------------------------------
  logic hit_inv_read;
  logic pte_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_fresh      <= 1'b0;
      hit_entry_item <= 1'b0;
      hit_relook     <= 1'b0;
      hit_response   <= 1'b0;
      hit            <= 1'b0;
      hit_inv_read   <= 1'b0;
      read_fill      <= 1'b0;
    end else begin
      hit_fresh      <= s1_fresh;
      hit_entry_item <= s1_entry_item;
      hit_relook     <= s1_relook;
      hit_response   <= s1_response;
      hit            <= s1_lookup && |way_match && !forced_miss;
      hit_inv_read   <= s1_inv_read;
      read_fill      <= s1_fill_read;
    end
  end

  always_ff @(posedge clk) begin
    hit_entry    <= s1_entry;
    hit_port     <= s1_port;
    hit_data     <= s1_data;
    hit_walker   <= s1_walker;
    hit_promoted <= s1_promoted;
    inv_read_set <= s1_set;
    read_match   <= way_match & {WAYS{s1_inv_read || s1_fill_read}};
    read_valid   <= way_valid & {WAYS{s1_fill_read}};
  end

  ptw_clock_gate u_pte_gate (
    .clk         (clk),
    .enable      (s1_lookup),
    .test_enable (scan_en),
    .gated_clk   (pte_clk)
  );

  always_ff @(posedge pte_clk) begin
    hit_pte <= way_pte;
  end

  assign inv_read_done  = hit_inv_read;
  assign inv_read_match = read_match;

endmodule
