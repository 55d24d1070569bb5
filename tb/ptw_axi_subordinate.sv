// ============================================================================
// ptw_axi_subordinate.sv : AXI4 read memory with latency and error injection
// ============================================================================

`timescale 1ns/1ps

module ptw_axi_subordinate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  input  logic [5:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         arready,
  output logic         rvalid,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         rready
);

  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  typedef struct {
    logic [5:0]   id;
    logic [47:0]  addr;
    logic [255:0] data;
    logic [1:0]   resp;
    longint       taken;
    longint       due;
  } read_t;

  read_t  reads [$];
  bit     id_busy [64];
  longint fabric_count = 0;

  // --------------------------------------------------------------------------
  // Previous cycle of the AR channel
  // --------------------------------------------------------------------------
  logic        last_arvalid  = 1'b0;
  logic        last_arready  = 1'b0;
  logic [5:0]  last_arid     = '0;
  logic [47:0] last_araddr   = '0;
  logic [7:0]  last_arlen    = '0;
  logic [2:0]  last_arsize   = '0;
  logic [1:0]  last_arburst  = '0;
  int          reset_edges   = 0;
  int          beat_wait     = 0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    for (int i = 0; i < 64; i++) id_busy[i] = 1'b0;
  end

  // ARESETn is asserted asynchronously; the subordinate drops every read
  always @(negedge rst_n) begin
    reads.delete();
    for (int i = 0; i < 64; i++) id_busy[i] = 1'b0;
    axi_outstanding = 0;
    #0.02;
    if (rready === 1'b1) bench_log::fail("axi_rready is high while fabric_rst_n is low");
  end

  function automatic logic [255:0] block_data(logic [47:0] addr);
    logic [255:0] data;
    for (int w = 0; w < 4; w++) begin
      data[64*w +: 64] = ref_model::mem_word(longint'({addr[47:5], 5'b0}) + 8 * w);
    end
    return data;
  endfunction

  function automatic int pick_read();
    int eligible [$];
    foreach (reads[i]) begin
      if (reads[i].due <= fabric_count
          && !axi_hold_block.exists(longint'(reads[i].addr) >>> 5)
          && !(axi_hold_before >= 0 && reads[i].taken < axi_hold_before && fabric_count < axi_hold_until)) begin
        eligible.push_back(i);
        if (!axi_reorder) break;
      end
    end
    if (eligible.size() == 0) return -1;
    return eligible[random_source::rand_range(0, eligible.size() - 1, STREAM_AXI)];
  endfunction

  always @(posedge clk) begin
    read_t entry;
    int    pick;

    fabric_count <= fabric_count + 1;
    fabric_cycle <= fabric_count + 1;

    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges > 1 && arvalid !== 1'b0) bench_log::fail("axi_arvalid is high while fabric_rst_n is low");
      if (rready !== 1'b0) bench_log::fail("axi_rready is high while fabric_rst_n is low");
      reads.delete();
      for (int i = 0; i < 64; i++) id_busy[i] = 1'b0;
      axi_outstanding = 0;
      arready      <= 1'b0;
      rvalid       <= 1'b0;
      rlast        <= 1'b0;
      last_arvalid <= 1'b0;
      last_arready <= 1'b0;
      beat_wait    = 0;
    end else begin
      reset_edges = 0;

      // AR channel rules
      if ($isunknown(arvalid)) bench_log::fail("axi_arvalid is unknown");
      if (last_arvalid && !last_arready) begin
        if (arvalid !== 1'b1) bench_log::fail("axi_arvalid fell before axi_arready");
        else if (arid != last_arid || araddr != last_araddr || arlen != last_arlen
                 || arsize != last_arsize || arburst != last_arburst) begin
          bench_log::fail($sformatf("AR changed while waiting for axi_arready: id %h addr %h to id %h addr %h",
                         last_arid, last_araddr, arid, araddr));
        end
      end
      last_arvalid <= arvalid;
      last_arready <= arready;
      last_arid    <= arid;
      last_araddr  <= araddr;
      last_arlen   <= arlen;
      last_arsize  <= arsize;
      last_arburst <= arburst;

      // AR handshake
      if (arvalid === 1'b1 && arready) begin
        if (arlen != 8'd0 || arsize != 3'd5 || arburst != 2'b01) begin
          bench_log::fail($sformatf("AR burst len %0d size %0d burst %0d, expected 0, 5 and INCR", arlen, arsize, arburst));
        end
        if (araddr[4:0] != 5'd0) bench_log::fail($sformatf("AR address %h is not 32-byte aligned", araddr));
        if (id_busy[arid]) bench_log::fail($sformatf("AR reuses id %h while a read with it is outstanding", arid));
        entry.id    = arid;
        entry.addr  = araddr;
        entry.data  = block_data(araddr);
        entry.resp  = ref_model::block_is_bad(longint'(araddr)) ? 2'b10 : 2'b00;
        entry.taken = fabric_count;
        entry.due   = fabric_count + random_source::rand_range(axi_latency_min, axi_latency_max, STREAM_AXI);
        reads.push_back(entry);
        axi_taken_block[longint'(araddr) >>> 5] = 1'b1;
        id_busy[arid] = 1'b1;
        axi_outstanding = reads.size();
        axi_reads++;
      end

      // R channel
      if (rvalid && rready === 1'b1) begin
        foreach (reads[i]) begin
          if (reads[i].id == rid) begin
            reads.delete(i);
            break;
          end
        end
        id_busy[rid] = 1'b0;
        axi_outstanding = reads.size();
        beat_wait = 0;
        rvalid <= 1'b0;
        rlast  <= 1'b0;
      end
      if (!rvalid || rready === 1'b1) begin
        pick = axi_r_stall ? -1 : pick_read();
        if (pick >= 0 && !(rvalid && rready === 1'b1 && reads[pick].id == rid)) begin
          rvalid <= 1'b1;
          rid    <= reads[pick].id;
          rdata  <= reads[pick].data;
          rresp  <= reads[pick].resp;
          rlast  <= 1'b1;
          // taken off the due list so that it is not offered twice
          reads[pick].due = NEVER;
        end
      end else begin
        beat_wait = beat_wait + 1;
        if (beat_wait == 2000) bench_log::fail($sformatf("R beat of id %h not taken for 2000 fabric cycles", rid));
      end

      arready <= !axi_ar_stall && random_source::chance(axi_arready_pct, STREAM_AXI);
    end
  end

endmodule
