// ============================================================================
// ptw_tb_pkg.sv : the bench's port encodings, random source, error log, agents
// ============================================================================

`timescale 1ns/1ps

package ptw_tb_pkg;

  // --------------------------------------------------------------------------
  // Random streams
  // --------------------------------------------------------------------------
  localparam int STREAM_BENCH = 0;
  localparam int STREAM_AXI   = 1;
  localparam int STREAM_ACK   = 2;

  class random_source;

    static longint unsigned rng_state [3] = '{64'h9E37_79B9_7F4A_7C15,
                                       64'hC2B2_AE3D_27D4_EB4F,
                                       64'h1656_67B1_9E37_79F9};

    static function automatic void seed_all(int unsigned seed);
      for (int s = 0; s < 3; s++) begin
        rng_state[s] = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) * 3 + s + 1);
        if (rng_state[s] == 0) rng_state[s] = 1;
      end
    endfunction

    static function automatic int unsigned rand32(int stream = STREAM_BENCH);
      longint unsigned x;
      x = rng_state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      rng_state[stream] = x;
      return x[63:32];
    endfunction

    static function automatic longint unsigned rand64(int stream = STREAM_BENCH);
      return {rand32(stream), rand32(stream)};
    endfunction

    // lo..hi inclusive
    static function automatic int rand_range(int lo, int hi, int stream = STREAM_BENCH);
      if (hi <= lo) return lo;
      return lo + int'(rand32(stream) % (hi - lo + 1));
    endfunction

    static function automatic bit chance(int percent, int stream = STREAM_BENCH);
      if (percent >= 100) return 1'b1;
      if (percent <= 0) return 1'b0;
      return (rand32(stream) % 100) < percent;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------
  class bench_log;

    static int     error_count   = 0;
    static int     error_printed = 0;
    static longint now_cycle     = 0;
    static string  run_name      = "";

    static function automatic void fail(string message);
      error_count++;
      if (error_printed < 40) begin
        error_printed++;
        $display("ERROR %s cycle %0d time %0.3f ns: %s", run_name, now_cycle, $realtime, message);
      end
    endfunction

    static function automatic void note(string message);
      $display("NOTE  %s cycle %0d time %0.3f ns: %s", run_name, now_cycle, $realtime, message);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Configuration packets, expected replies and shootdowns
  // --------------------------------------------------------------------------
  class cfg_packet;
    bit [63:0] beats [$];
    bit [63:0] care;
    function new();
      care = '1;
    endfunction
  endclass

  class cfg_expect;
    bit [7:0]  opcode;
    bit [7:0]  id;
    int        result;        // -1 for any
    int        length;
    bit [63:0] data;
    bit [63:0] care;
    string     what;
  endclass

  class sd_rec;
    int          number;
    bit [7:0]    id;
    int          scope;
    logic [8:0]  ctx;
    logic [35:0] vpn;
    longint      send_cycle;
    longint      broadcast_cycle;
    bit          done;
    function new();
      broadcast_cycle = -1;
      done            = 1'b0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // AXI subordinate settings
  // --------------------------------------------------------------------------
  int     axi_latency_min  = 2;     // fabric cycles from AR handshake to R
  int     axi_latency_max  = 6;
  int     axi_arready_pct  = 100;
  bit     axi_reorder      = 1'b0;  // return eligible reads in random order
  bit     axi_ar_stall     = 1'b0;  // hold arready low
  bit     axi_r_stall      = 1'b0;  // hold every R beat back
  longint axi_hold_before  = -1;    // reads taken before this fabric cycle wait ...
  longint axi_hold_until   = -1;    // ... until this fabric cycle
  bit     axi_hold_block [longint]; // 32-byte blocks whose R beats wait
  bit     axi_taken_block [longint];// blocks read since the test cleared them
  int     axi_outstanding  = 0;     // reads held by the subordinate
  int     axi_reads        = 0;     // AR handshakes since the start
  longint fabric_cycle     = 0;

  // --------------------------------------------------------------------------
  // Port agent settings
  // --------------------------------------------------------------------------
  int req_valid_pct [4] = '{100, 100, 100, 100};
  int rsp_ready_pct [4] = '{100, 100, 100, 100};
  bit rsp_hold      [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int cfg_out_ready_pct = 100;

  // --------------------------------------------------------------------------
  // Port encodings and sizes
  // --------------------------------------------------------------------------
  // Written from the Cranefly-PTW Interface and Specification documents, at
  // the sections named. The bench takes none of them from the RTL's package,
  // so a wrong field position, code, opcode, index or value there shows at the
  // ports as a mismatch against these.

  // Interface, Section 3.1: request word on req{k}_data
  localparam int REQ_VA_LSB  = 0;     // [47:0]  va
  localparam int REQ_CTX_LSB = 48;    // [56:48] ctx
  localparam int REQ_TAG_LSB = 57;    // [72:57] tag
  localparam int REQ_ACC_LSB = 73;    // [74:73] access
  localparam int VA_W        = 48;
  localparam int VPN_W       = 36;    // va bits 47 to 12
  localparam int CTX_W       = 9;     // one of 512 contexts
  localparam int TAG_W       = 16;
  localparam int ACC_W       = 2;

  // Interface, Section 4: response word on rsp{k}_data and its status codes
  localparam int RSP_TAG_LSB    = 0;  // [15:0]
  localparam int RSP_PPN_LSB    = 16; // [51:16]
  localparam int RSP_ATTR_LSB   = 52; // [63:52]
  localparam int RSP_STATUS_LSB = 64; // [65:64]
  localparam int RSP_HIT_LSB    = 66; // [66]
  localparam int RSP_SLICE_LSB  = 67; // [68:67]
  localparam int RSP_ACC_LSB    = 69; // [70:69]
  localparam int RSP_CTX_LSB    = 71; // [79:71]

  localparam logic [1:0] ST_OK          = 2'd0;
  localparam logic [1:0] ST_XLATE_FAULT = 2'd1;
  localparam logic [1:0] ST_BUS_ERROR   = 2'd2;
  localparam logic [1:0] ST_CTX_FAULT   = 2'd3;

  // Interface, Section 5: invalidation word on inv_data
  localparam int INV_VPN_LSB   = 0;   // [35:0]
  localparam int INV_CTX_LSB   = 36;  // [44:36]
  localparam int INV_SCOPE_LSB = 45;  // [46:45]
  localparam int INV_SEQ_LSB   = 47;  // [62:47]
  localparam int INV_ID_LSB    = 63;  // [70:63]
  localparam int SEQ_W         = 16;

  localparam logic [1:0] SCOPE_PAGE = 2'd0;
  localparam logic [1:0] SCOPE_CTX  = 2'd1;
  localparam logic [1:0] SCOPE_ALL  = 2'd2;

  // Interface, Section 8.1: request packet opcodes on cfg_in
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_CTX_WRITE = 8'h03;
  localparam logic [7:0] OP_CTX_READ  = 8'h04;
  localparam logic [7:0] OP_SHOOTDOWN = 8'h10;

  // Interface, Section 8.2: reply opcodes on cfg_out and their result codes
  localparam logic [7:0] OP_ACK       = 8'h81;
  localparam logic [7:0] OP_READ_DATA = 8'h82;
  localparam logic [7:0] OP_SD_DONE   = 8'h90;
  localparam logic [7:0] OP_SD_BUSY   = 8'h91;

  localparam logic [1:0] RES_OK      = 2'd0;
  localparam logic [1:0] RES_REFUSED = 2'd1;
  localparam logic [1:0] RES_ERROR   = 2'd2;

  // Interface, Section 9.1: register indices, and the ID value before ECO 1
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE = 12'h001;
  localparam logic [11:0] REG_ACK_CLEAR   = 12'h002;
  localparam logic [11:0] REG_PROTO_ERROR = 12'h003;
  localparam logic [11:0] REG_ACK_COUNT0  = 12'h004;
  localparam logic [11:0] REG_ACK_COUNT1  = 12'h005;
  localparam logic [11:0] REG_ACK_COUNT2  = 12'h006;
  localparam logic [11:0] REG_STATUS      = 12'h007;

  localparam logic [63:0] ID_VALUE = 64'h0000_0001_5054_5743;

  // Specification, Section 7.1: the tracker holds up to eight shootdowns
  localparam int SD_SLOTS = 8;

  // Specification, Section 2: walk engines in each slice, WALKERS = 12
  localparam int MAX_WALKERS = 12;

endpackage
