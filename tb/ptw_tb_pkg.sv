// ============================================================================
// ptw_tb_pkg.sv : testbench random source, error log and agent settings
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

endpackage
