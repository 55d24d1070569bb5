// ============================================================================
// ptw_rsp_xbar.sv : response capture, reservations and port buffers
// ============================================================================

module ptw_rsp_xbar
  import ptw_pkg::*;
#(
  parameter int BUFFER  = 7,
  parameter int RESERVE = BUFFER + 1,
  parameter int COUNT_W = $clog2(RESERVE + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [PORTS-1:0]                  reserve,
  input  logic [SLICES-1:0]                 lane_reserve,
  input  logic [SLICES-1:0][1:0]            lane_port,
  output logic [PORTS-1:0]                  port_room,

  input  logic [SLICES-1:0]                 out_valid,
  input  logic [SLICES-1:0][RSP_W-1:0]      out_data,

  output logic [PORTS-1:0]                  head_valid,
  output logic [PORTS-1:0][RSP_W-1:0]       head_data,
  output logic [PORTS-1:0][COUNT_W-1:0]     buffered,
  input  logic [PORTS-1:0]                  pop,
  input  logic [PORTS-1:0]                  handover
);

  // Grant to slice output register: crossbar register, slice input register,
  // SRAM input, hit register, slice output register.
  localparam int DELAY = 5;

  // --------------------------------------------------------------------------
  // Reservation delay line
  // --------------------------------------------------------------------------
  logic [DELAY-1:0][SLICES-1:0][PORTS-1:0] expect_q;
  logic [SLICES-1:0][PORTS-1:0]            expect_in;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      expect_in[s] = lane_reserve[s] ? (PORTS'(1) << lane_port[s]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_q <= '0;
    end else begin
      expect_q <= {expect_q[DELAY-2:0], expect_in};
    end
  end

  // --------------------------------------------------------------------------
  // Capture into the port buffers
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][PORTS-1:0] arrive;
  logic [PORTS-1:0]             write;
  logic [PORTS-1:0]             release_slot;
  logic [PORTS-1:0][RSP_W-1:0]  write_data;

  assign arrive = expect_q[DELAY-1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      write[p]        = 1'b0;
      release_slot[p] = 1'b0;
      write_data[p]   = '0;
      for (int s = 0; s < SLICES; s++) begin
        write[p]        = write[p] | (arrive[s][p] & out_valid[s]);
        release_slot[p] = release_slot[p] | (arrive[s][p] & ~out_valid[s]);
        write_data[p]   = write_data[p] | (out_data[s] & {RSP_W{arrive[s][p]}});
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_buffer
    logic [$clog2(BUFFER + 1)-1:0] count;

    assign buffered[p] = COUNT_W'(count);

    ptw_top_fifo #(
      .WIDTH (RSP_W),
      .DEPTH (BUFFER)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (write[p]),
      .push_data  (write_data[p]),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .count      (count)
    );
  end

  // --------------------------------------------------------------------------
  // Reservation counts
  // --------------------------------------------------------------------------
  // A reservation is held from the grant until the response is handed over at
  // the pin, or until its slot comes back empty. The output register holds one
  // reserved response whenever the buffer holds any, so the buffer needs one
  // entry fewer than the reservations.
  logic [PORTS-1:0][COUNT_W-1:0] reserved_q;
  logic [PORTS-1:0]              room_q;

  // The three possible counts and their room checks are formed ahead of the
  // grant and of rsp_ready, which arrive last and only select one of them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      logic [COUNT_W-1:0] kept;
      logic [COUNT_W-1:0] up;
      logic [COUNT_W-1:0] down;
      kept = reserved_q[p] - COUNT_W'(release_slot[p]);
      up   = kept + COUNT_W'(1);
      down = kept - COUNT_W'(1);
      if (!rst_n) begin
        reserved_q[p] <= '0;
        room_q[p]     <= 1'b0;
      end else if (reserve[p] & ~handover[p]) begin
        reserved_q[p] <= up;
        room_q[p]     <= (up < COUNT_W'(RESERVE));
      end else if (handover[p] & ~reserve[p]) begin
        reserved_q[p] <= down;
        room_q[p]     <= (down < COUNT_W'(RESERVE));
      end else begin
        reserved_q[p] <= kept;
        room_q[p]     <= (kept < COUNT_W'(RESERVE));
      end
    end
  end

  assign port_room = room_q;

endmodule
