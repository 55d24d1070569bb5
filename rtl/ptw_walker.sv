// ============================================================================
// ptw_walker.sv : one four-level table walk
// ============================================================================

module ptw_walker
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // control
  input  logic                  start,
  input  logic [CTX_W-1:0]      start_ctx,
  input  logic [VPN_W-3:0]      start_vpn,
  input  logic [1:0]            start_low,
  input  logic                  drop,
  input  logic                  fill_written,
  input  logic                  waiters,

  // fetch
  output logic                  fetch_want,
  output logic                  fetch_root,
  output logic [PA_W-4:0]       fetch_address,
  input  logic                  fetch_grant,
  input  logic                  fill,
  input  logic                  fill_error,
  input  logic [63:0]           fill_data,

  // status
  output logic                  busy,
  output logic                  done,
  output logic                  dropped,
  output logic                  fill_need,
  output logic [CTX_W-1:0]      ctx,
  output logic [VPN_W-3:0]      vpn,
  output logic [63:0]           pte,
  output logic [1:0]            status
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ISSUE = 2'd1,
    WAIT  = 2'd2,
    DONE  = 2'd3
  } state_t;

  state_t      state;
  logic        at_root;
  logic [1:0]  level;
  logic        filled;
  logic [1:0]  low;
  logic [63:0] entry;
  logic [8:0]  index;
  logic        entry_ok;
  logic        retire;
  logic        page_clk;
  logic        entry_clk;

  assign entry_ok = fill_data[1:0] == 2'b11;
  assign retire   = (filled || status != ST_OK) && !waiters;

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= IDLE;
      at_root <= 1'b1;
      level   <= 2'd0;
      filled  <= 1'b0;
      dropped <= 1'b0;
      status  <= ST_OK;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= ISSUE;
            at_root <= 1'b1;
            filled  <= 1'b0;
            dropped <= 1'b0;
            status  <= ST_OK;
          end
        end

        ISSUE: begin
          if (fetch_grant) begin
            state   <= WAIT;
            dropped <= drop;
          end else if (drop) begin
            at_root <= 1'b1;
          end
        end

        // A dropped walk lets its outstanding fetch return before it starts over.
        WAIT: begin
          if (fill) begin
            if (dropped || drop) begin
              state   <= ISSUE;
              at_root <= 1'b1;
              dropped <= 1'b0;
            end else if (fill_error) begin
              state   <= DONE;
              status  <= ST_BUS_ERROR;
            end else if (at_root) begin
              if (fill_data[0]) begin
                state   <= ISSUE;
                at_root <= 1'b0;
                level   <= 2'd0;
              end else begin
                state   <= DONE;
                status  <= ST_CTX_FAULT;
              end
            end else if (!entry_ok) begin
              state   <= DONE;
              status  <= ST_XLATE_FAULT;
            end else if (level == 2'd3) begin
              state   <= DONE;
            end else begin
              state   <= ISSUE;
              level   <= level + 2'd1;
            end
          end else if (drop) begin
            dropped <= 1'b1;
          end
        end

        // A dropped walk with no waiter left ends rather than restarting, so
        // it never fills again a page that no request is waiting for.
        DONE: begin
          if (drop && !waiters) begin
            state   <= IDLE;
          end else if (drop) begin
            state   <= ISSUE;
            at_root <= 1'b1;
            filled  <= 1'b0;
            status  <= ST_OK;
          end else if (fill_written) begin
            filled  <= 1'b1;
          end else if (retire) begin
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Page and table entry
  // --------------------------------------------------------------------------
  ptw_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (page_clk)
  );

  always_ff @(posedge page_clk) begin
    ctx <= start_ctx;
    vpn <= start_vpn;
    low <= start_low;
  end

  ptw_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (state == WAIT && fill),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Fetch address
  // --------------------------------------------------------------------------
  always_comb begin
    case (level)
      2'd0:    index = vpn[33:25];
      2'd1:    index = vpn[24:16];
      2'd2:    index = vpn[15:7];
      default: index = {vpn[6:0], low};
    endcase
  end

  assign fetch_want    = state == ISSUE;
  assign fetch_root    = at_root;
  assign fetch_address = at_root ? {36'd0, ctx} : {entry[47:12], index};

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign busy      = state != IDLE;
  assign done      = state == DONE;
  assign fill_need = state == DONE && status == ST_OK && !filled;
  assign pte       = entry;

endmodule
