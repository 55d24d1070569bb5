// ============================================================================
// ptw_ack_count.sv : per-port acknowledgment counters
// ============================================================================

module ptw_ack_count
  import ptw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [ACK_PORTS-1:0]                  ack_valid,
  input  logic                                  broadcast,
  input  logic [3:0]                            awaiting,
  output logic                                  all_acked,

  input  logic                                  enable_write,
  input  logic                                  clear_write,
  input  logic                                  error_clear_write,
  input  logic [ACK_PORTS-1:0]                  write_data,
  output logic                                  enable_refused,
  output logic                                  clear_refused,

  output logic [ACK_PORTS-1:0]                  port_enable,
  output logic [ACK_PORTS-1:0]                  proto_error,
  output logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] counts
);

  localparam logic [ACK_COUNT_W-1:0] COUNT_MAX = '1;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  // A pulse takes effect at the edge after its cycle at the pin, one edge after
  // a broadcast of the same cycle has been added. broadcast_q and added_q keep
  // what that edge did: a broadcast, and for each port whether it added one or
  // found the counter saturated.
  logic [ACK_PORTS-1:0] pulse_q;
  logic                 broadcast_q;
  logic [ACK_PORTS-1:0] added_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q     <= '0;
      broadcast_q <= 1'b0;
    end else begin
      pulse_q     <= ack_valid;
      broadcast_q <= broadcast;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  logic [ACK_PORTS-1:0] zero;
  logic [ACK_PORTS-1:0] enable_blocked;
  logic [ACK_PORTS-1:0] clear_allowed;

  always_comb begin
    for (int p = 0; p < ACK_PORTS; p++) begin
      zero[p] = (counts[p] == '0);
    end
  end

  assign enable_blocked = write_data & ~port_enable & ~zero;
  assign clear_allowed  = write_data & ~port_enable;
  assign enable_refused = |enable_blocked;
  assign clear_refused  = |(write_data & port_enable);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A pulse is judged against the count before the broadcast of its own cycle
  // (Cranefly-PTW Interface, Section 13), which the last edge may have added:
  // a pulse on a count that was zero is an error even when that broadcast
  // landed, and a pulse taken from a saturated count leaves it saturated,
  // because the broadcast that the saturation dropped then counts.
  logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] count_q;
  logic [ACK_PORTS-1:0]                  enable_q;
  logic [ACK_PORTS-1:0]                  error_q;
  logic [ACK_PORTS-1:0]                  pulse_zero;
  logic [ACK_PORTS-1:0]                  pulse_taken;

  always_comb begin
    for (int p = 0; p < ACK_PORTS; p++) begin
      pulse_zero[p]  = added_q[p] ? (count_q[p] == ACK_COUNT_W'(1)) : zero[p];
      pulse_taken[p] = pulse_q[p] & ~pulse_zero[p] & ~(broadcast_q & ~added_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < ACK_PORTS; p++) begin
      logic [ACK_COUNT_W-1:0] base;
      base = (clear_write & clear_allowed[p]) ? '0 : count_q[p] - ACK_COUNT_W'(pulse_taken[p]);
      if (!rst_n) begin
        count_q[p] <= '0;
        added_q[p] <= 1'b0;
      end else if (broadcast & (base != COUNT_MAX)) begin
        count_q[p] <= base + ACK_COUNT_W'(1);
        added_q[p] <= 1'b1;
      end else begin
        count_q[p] <= base;
        added_q[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      error_q  <= '0;
    end else begin
      if (enable_write) begin
        enable_q <= write_data & ~enable_blocked;
      end
      error_q <= (error_q & ~({ACK_PORTS{error_clear_write}} & write_data))
               | (pulse_q & pulse_zero);
    end
  end

  assign counts      = count_q;
  assign port_enable = enable_q;
  assign proto_error = error_q;

  // --------------------------------------------------------------------------
  // Oldest shootdown acknowledged
  // --------------------------------------------------------------------------
  // A port has acknowledged the oldest of the awaiting broadcasts once fewer
  // broadcasts than that are left on its counter.
  logic all_acked_q;

  always_ff @(posedge clk) begin
    logic done;
    done = 1'b1;
    for (int p = 0; p < ACK_PORTS; p++) begin
      done = done & (~enable_q[p] | (count_q[p] < awaiting));
    end
    if (!rst_n) begin
      all_acked_q <= 1'b0;
    end else begin
      all_acked_q <= done;
    end
  end

  assign all_acked = all_acked_q;

endmodule
