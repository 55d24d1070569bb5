ECO 1 of Cranefly-PTW: register ACK_PENDING and ID revision 2 (release 1.3).
RTL, reference model and testbench, applied with patch -p1 to a copy of rtl/ and tb/.

diff --git a/rtl/cranefly_ptw.sv b/rtl/cranefly_ptw.sv
index db44906..f8c4dad 100644
--- a/rtl/cranefly_ptw.sv
+++ b/rtl/cranefly_ptw.sv
@@ -700,6 +700,7 @@ module cranefly_ptw
   logic [ACK_PORTS-1:0]                  port_enable;
   logic [ACK_PORTS-1:0]                  proto_error;
   logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] ack_counts;
+  logic [ACK_PORTS-1:0]                  ack_pending;
   logic                                  sd_push;
   logic [1:0]                            sd_scope;
   logic [CTX_W-1:0]                      sd_ctx;
@@ -738,6 +739,7 @@ module cranefly_ptw
     .port_enable       (port_enable),
     .proto_error       (proto_error),
     .counts            (ack_counts),
+    .ack_pending       (ack_pending),
     .ctx_write_valid   (ctx_write_valid),
     .ctx_write_ctx     (ctx_write_ctx),
     .ctx_write_data    (ctx_write_data),
@@ -808,7 +810,8 @@ module cranefly_ptw
     .clear_refused     (clear_refused),
     .port_enable       (port_enable),
     .proto_error       (proto_error),
-    .counts            (ack_counts)
+    .counts            (ack_counts),
+    .ack_pending       (ack_pending)
   );
 
 endmodule
diff --git a/rtl/ptw_ack_count.sv b/rtl/ptw_ack_count.sv
index ab13fdf..d35fc6a 100644
--- a/rtl/ptw_ack_count.sv
+++ b/rtl/ptw_ack_count.sv
@@ -22,7 +22,8 @@ module ptw_ack_count
 
   output logic [ACK_PORTS-1:0]                  port_enable,
   output logic [ACK_PORTS-1:0]                  proto_error,
-  output logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] counts
+  output logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] counts,
+  output logic [ACK_PORTS-1:0]                  ack_pending
 );
 
   localparam logic [ACK_COUNT_W-1:0] COUNT_MAX = '1;
@@ -125,19 +126,26 @@ module ptw_ack_count
   // Oldest shootdown acknowledged
   // --------------------------------------------------------------------------
   // A port has acknowledged the oldest of the awaiting broadcasts once fewer
-  // broadcasts than that are left on its counter.
-  logic all_acked_q;
+  // broadcasts than that are left on its counter. From release 1.3 (ECO 1),
+  // the enabled ports that have not are read in ACK_PENDING, and read 0 while
+  // no broadcast awaits completion.
+  logic [ACK_PORTS-1:0] held_back;
 
-  always_ff @(posedge clk) begin
-    logic done;
-    done = 1'b1;
+  always_comb begin
     for (int p = 0; p < ACK_PORTS; p++) begin
-      done = done & (~enable_q[p] | (count_q[p] < awaiting));
+      held_back[p] = enable_q[p] & ~(count_q[p] < awaiting);
     end
+  end
+
+  assign ack_pending = held_back & {ACK_PORTS{awaiting != '0}};
+
+  logic all_acked_q;
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       all_acked_q <= 1'b0;
     end else begin
-      all_acked_q <= done;
+      all_acked_q <= ~(|held_back);
     end
   end
 
diff --git a/rtl/ptw_cfg.sv b/rtl/ptw_cfg.sv
index 5bd63ed..9cecae2 100644
--- a/rtl/ptw_cfg.sv
+++ b/rtl/ptw_cfg.sv
@@ -36,6 +36,7 @@ module ptw_cfg
   input  logic [ACK_PORTS-1:0]                  port_enable,
   input  logic [ACK_PORTS-1:0]                  proto_error,
   input  logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] counts,
+  input  logic [ACK_PORTS-1:0]                  ack_pending,
 
   // Context table
   output logic                                  ctx_write_valid,
@@ -245,6 +246,7 @@ module ptw_cfg
       REG_ACK_COUNT1:  read_value = 64'(counts[31:16]);
       REG_ACK_COUNT2:  read_value = 64'(counts[35:32]);
       REG_STATUS:      read_value = 64'({fabric_up, open_q, sd_held});
+      REG_ACK_PENDING: read_value = 64'(ack_pending);
       default:         read_known = 1'b0;
     endcase
   end
diff --git a/rtl/ptw_pkg.sv b/rtl/ptw_pkg.sv
index fc99dcc..05494a5 100644
--- a/rtl/ptw_pkg.sv
+++ b/rtl/ptw_pkg.sv
@@ -117,8 +117,11 @@ package ptw_pkg;
   localparam logic [11:0] REG_ACK_COUNT1  = 12'h005;
   localparam logic [11:0] REG_ACK_COUNT2  = 12'h006;
   localparam logic [11:0] REG_STATUS      = 12'h007;
+  // From release 1.3 (ECO 1): ports that hold the oldest broadcast shootdown
+  localparam logic [11:0] REG_ACK_PENDING = 12'h008;
 
-  localparam logic [63:0] ID_VALUE = 64'h0000_0001_5054_5743;
+  // From release 1.3 (ECO 1): the upper word gives the revision, 2
+  localparam logic [63:0] ID_VALUE = 64'h0000_0002_5054_5743;
 
   // --------------------------------------------------------------------------
   // Slice number of a page: vpn[1:0] folded with every higher bit pair
diff --git a/tb/cranefly_ptw_tb.sv b/tb/cranefly_ptw_tb.sv
index df9ecc9..09154ff 100644
--- a/tb/cranefly_ptw_tb.sv
+++ b/tb/cranefly_ptw_tb.sv
@@ -223,6 +223,23 @@ module cranefly_ptw_tb;
   bit          seq_known = 1'b0;
   logic [15:0] seq_base = '0;
 
+  // ACK_PENDING and ID revision 2, from release 1.3 (ECO 1)
+  localparam logic [11:0] ACK_PENDING_INDEX = 12'h008;
+  localparam logic [63:0] ID_REVISION_2     = 64'h0000_0002_5054_5743;
+
+  typedef struct {
+    longint    sample;
+    bit [1:0]  result;
+    bit [63:0] data;
+  } pending_read_t;
+
+  int            ack_history       [4][36];
+  bit            broadcast_history [4];
+  longint        last_pulse        [36];
+  longint        cfg_ready_first  = -1;
+  longint        last_taken_cycle = -1;
+  pending_read_t pending_reads [$];
+
   initial begin
     for (int p = 0; p < 36; p++) begin
       ack_mode[p]      = 0;
@@ -230,6 +247,7 @@ module cranefly_ptw_tb;
       ack_count[p]     = 0;
       owed[p]          = 0;
       countdown[p]     = 0;
+      last_pulse[p]    = -1;
     end
     for (int p = 0; p < 4; p++) begin
       current[p]     = null;
@@ -526,6 +544,7 @@ module cranefly_ptw_tb;
       // A pulse is counted before a broadcast of its own cycle
       for (int p = 0; p < 36; p++) begin
         if (ack_valid[p]) begin
+          last_pulse[p] = cycle;
           if (ack_count[p] == 0) proto_error[p] = 1'b1;
           else ack_count[p]--;
         end
@@ -551,6 +570,10 @@ module cranefly_ptw_tb;
     end
     if (verbose > 2 && pulses != 0) bench_log::note($sformatf("acknowledgment pulses %h", pulses));
     ack_valid <= pulses;
+
+    // Counters as they stand after this edge, for ACK_PENDING
+    ack_history[cycle % 4]       = ack_count;
+    broadcast_history[cycle % 4] = core_rst_n !== 1'b0 && inv_valid === 1'b1;
   end
 
   // ==========================================================================
@@ -609,10 +632,44 @@ module cranefly_ptw_tb;
     endcase
   endfunction
 
+  // ACK_PENDING is sampled two cycles after its read is taken, so its data is
+  // filled in at that cycle. PORT_ENABLE cannot change in between.
+  // From release 1.3 (ECO 1)
+  function automatic void expect_sampled(bit [7:0] id, bit [63:0] care);
+    expect_reply(OP_READ_DATA, id, RES_OK, 2, '0, care, $sformatf("ACK_PENDING sampled at cycle %0d", cycle + 2));
+    cfg_wait[$].sample_cycle = cycle + 2;
+    cfg_wait[$].enabled      = port_enable;
+  endfunction
+
+  // A broadcast counts from the cycle after inv_valid, a pulse two cycles after
+  // ack_valid, and a shootdown stops counting in the first cycle of its SD_DONE.
+  // From release 1.3 (ECO 1)
+  function automatic void sample_ack_pending();
+    int counts [36];
+    int awaiting;
+    foreach (cfg_wait[i]) begin
+      if (cfg_wait[i].sample_cycle == cycle) begin
+        counts = ack_history[(cycle - 2) % 4];
+        if (broadcast_history[(cycle - 1) % 4]) begin
+          for (int p = 0; p < 36; p++) if (counts[p] < 15) counts[p]++;
+        end
+        awaiting = 0;
+        foreach (sd_open[j]) begin
+          if (sd_open[j].broadcast_cycle >= 0 && sd_open[j].broadcast_cycle < cycle
+              && (sd_open[j].done_cycle < 0 || sd_open[j].done_cycle > cycle)) awaiting++;
+        end
+        cfg_wait[i].data    = ref_model::ack_pending(cfg_wait[i].enabled, counts, awaiting);
+        cfg_wait[i].sampled = 1'b1;
+      end
+    end
+  endfunction
+
   function automatic void expect_register_read(bit [7:0] id, bit [11:0] index, bit [63:0] care);
     bit [63:0] status;
     case (index)
-      REG_ID:          expect_reply(OP_READ_DATA, id, RES_OK, 2, ID_VALUE, care, "ID");
+      // From release 1.3 (ECO 1)
+      REG_ID:          expect_reply(OP_READ_DATA, id, RES_OK, 2, ID_REVISION_2, care, "ID");
+      ACK_PENDING_INDEX: expect_sampled(id, care);
       REG_PORT_ENABLE: expect_reply(OP_READ_DATA, id, RES_OK, 2, {28'd0, port_enable}, care, "PORT_ENABLE");
       REG_PROTO_ERROR: expect_reply(OP_READ_DATA, id, RES_OK, 2, {28'd0, proto_error}, care, "PROTO_ERROR");
       REG_ACK_COUNT0:  expect_reply(OP_READ_DATA, id, RES_OK, 2, counters_word(0, 16), care, "ACK_COUNT0");
@@ -639,6 +696,7 @@ module cranefly_ptw_tb;
     opcode = pkt.beats[0][7:0];
     id     = pkt.beats[0][15:8];
     length = pkt.beats.size();
+    last_taken_cycle = cycle;
     case (opcode)
       OP_REG_WRITE: begin
         if (length != 2) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "REG_WRITE of the wrong length");
@@ -724,6 +782,8 @@ module cranefly_ptw_tb;
       return;
     end
     e = cfg_wait.pop_front();
+    if (e.sample_cycle >= 0 && !e.sampled) bench_log::fail($sformatf("reply to %s arrived before that cycle", e.what));
+    if (e.sample_cycle >= 0 && reply_beats.size() == 2) pending_reads.push_back('{e.sample_cycle, reply_beats[0][17:16], reply_beats[1]});
     if (opcode != e.opcode) bench_log::fail($sformatf("reply to %s: opcode %h, expected %h", e.what, opcode, e.opcode));
     else if (reply_beats[0][15:8] != e.id) bench_log::fail($sformatf("reply to %s: id %h, expected %h", e.what, reply_beats[0][15:8], e.id));
     else if (reply_beats.size() != e.length) bench_log::fail($sformatf("reply to %s: %0d beats, expected %0d", e.what, reply_beats.size(), e.length));
@@ -747,7 +807,16 @@ module cranefly_ptw_tb;
           cfg_current = null;
         end
       end
+      if (cfg_in_ready === 1'b1 && cfg_ready_first < 0) cfg_ready_first = cycle;
       if (cfg_out_valid === 1'b1) begin
+        if (!reply_waiting && reply_beats.size() == 0 && cfg_out_data[7:0] == OP_SD_DONE) begin
+          foreach (sd_open[i]) begin
+            if (sd_open[i].done_cycle < 0) begin
+              sd_open[i].done_cycle = cycle;
+              break;
+            end
+          end
+        end
         if (reply_waiting && (cfg_out_data !== reply_last || cfg_out_last !== reply_last_flag)) bench_log::fail("cfg_out changed while cfg_out_ready was low");
         if (cfg_out_ready) begin
           reply_beats.push_back(cfg_out_data);
@@ -765,6 +834,9 @@ module cranefly_ptw_tb;
         if (reply_waiting) bench_log::fail("cfg_out_valid fell before cfg_out_ready");
         reply_waiting = 1'b0;
       end
+      sample_ack_pending();
+    end else begin
+      cfg_ready_first = -1;
     end
     if (cfg_current == null && cfg_queue.size() > 0) begin
       cfg_current = cfg_queue.pop_front();
@@ -1063,6 +1135,7 @@ module cranefly_ptw_tb;
   `include "ptw_tb_corner_tests.svh"
   `include "ptw_tb_order_tests.svh"
   `include "ptw_tb_slice_tests.svh"
+  `include "ptw_tb_ack_pending_tests.svh"
 
   // A run may name a second sequence, which starts where the test ended
   task automatic run_then();
@@ -1076,6 +1149,7 @@ module cranefly_ptw_tb;
       "ack_broadcast": test_ack_broadcast();
       "queued_misses": test_queued_misses();
       "sd_neighbours": test_sd_neighbours();
+      "ack_pending":   ack_pending_steps();
       default:         bench_log::fail($sformatf("unknown sequence %s", then_name));
     endcase
   endtask
@@ -1104,6 +1178,7 @@ module cranefly_ptw_tb;
       "ack_broadcast": test_ack_broadcast();
       "queued_misses": test_queued_misses();
       "sd_neighbours": test_sd_neighbours();
+      "ack_pending":   test_ack_pending();
       default:         bench_log::fail($sformatf("unknown test %s", test_name));
     endcase
     run_then();
diff --git a/tb/ptw_ref_model.sv b/tb/ptw_ref_model.sv
index 7b42064..0c0463e 100644
--- a/tb/ptw_ref_model.sv
+++ b/tb/ptw_ref_model.sv
@@ -348,6 +348,18 @@ package ptw_ref_model;
       end
     endfunction
 
+    // --------------------------------------------------------------------------
+    // ACK_PENDING register
+    // --------------------------------------------------------------------------
+    // From release 1.3 (ECO 1)
+    static function automatic bit [63:0] ack_pending(bit [35:0] enabled, int counts [36], int awaiting);
+      bit [63:0] value;
+      value = '0;
+      if (awaiting == 0) return value;
+      for (int p = 0; p < 36; p++) value[p] = enabled[p] && counts[p] >= awaiting;
+      return value;
+    endfunction
+
     // --------------------------------------------------------------------------
     // Resets
     // --------------------------------------------------------------------------
diff --git a/tb/ptw_tb_ack_pending_tests.svh b/tb/ptw_tb_ack_pending_tests.svh
new file mode 100644
index 0000000..1e1b0a6
--- /dev/null
+++ b/tb/ptw_tb_ack_pending_tests.svh
@@ -0,0 +1,515 @@
+// ============================================================================
+// ptw_tb_ack_pending_tests.svh : ACK_PENDING register and ID revision 2
+// ============================================================================
+
+  // ==========================================================================
+  // Named checks
+  // ==========================================================================
+  // Each named check prints its verdict, so that a run on a design without the
+  // change shows which check caught it.
+  string check_name   = "";
+  int    check_errors = 0;
+
+  function automatic void check_begin(string name);
+    check_name   = name;
+    check_errors = bench_log::error_count;
+    bench_log::note($sformatf("check %s begins", name));
+  endfunction
+
+  function automatic void check_end();
+    int errors;
+    errors = bench_log::error_count - check_errors;
+    if (errors == 0) bench_log::note($sformatf("check %s passed", check_name));
+    else bench_log::note($sformatf("check %s failed with %0d errors", check_name, errors));
+  endfunction
+
+  // ==========================================================================
+  // Shared steps
+  // ==========================================================================
+  localparam logic [8:0]  PENDING_CTX   = 9'd21;
+  localparam logic [35:0] PENDING_PORTS = 36'hA_5C3E_1F69;
+
+  function automatic bit [63:0] port_bit(int port);
+    return 64'd1 << port;
+  endfunction
+
+  function automatic void set_ack_modes(int mode);
+    for (int p = 0; p < 36; p++) ack_mode[p] = mode;
+  endfunction
+
+  function automatic void pay_all();
+    for (int p = 0; p < 36; p++) send_owed(p);
+  endfunction
+
+  function automatic void pay_one(int port);
+    manual_pulses[port]++;
+    owed[port]--;
+  endfunction
+
+  function automatic void read_pending(int count = 1);
+    repeat (count) reg_read(ACK_PENDING_INDEX);
+  endfunction
+
+  // The model has checked every read already; these are the case's own values
+  function automatic void expect_pending(int index, bit [63:0] expected, string what);
+    if (index >= pending_reads.size()) begin
+      bench_log::fail($sformatf("%s: only %0d ACK_PENDING reads were answered", what, pending_reads.size()));
+    end else if (pending_reads[index].result != RES_OK) begin
+      bench_log::fail($sformatf("%s: ACK_PENDING sampled at cycle %0d answered with result %0d, as an unknown index",
+                     what, pending_reads[index].sample, pending_reads[index].result));
+    end else if (pending_reads[index].data != expected) begin
+      bench_log::fail($sformatf("%s: ACK_PENDING sampled at cycle %0d reads %h, expected %h",
+                     what, pending_reads[index].sample, pending_reads[index].data, expected));
+    end
+  endfunction
+
+  function automatic void expect_offset(bit reached [int], int offset, string what);
+    if (!reached.exists(offset)) bench_log::fail($sformatf("%s: no ACK_PENDING read sampled at offset %0d", what, offset));
+  endfunction
+
+  task automatic wait_sd_done(sd_rec s, int limit = 2000);
+    longint start;
+    start = cycle;
+    while (!s.done && cycle - start <= limit) tick();
+    if (!s.done) bench_log::fail($sformatf("shootdown %0d not completed after %0d cycles", s.number, limit));
+  endtask
+
+  // A hit for page held at rsp1, so that a shootdown of the page waits for its broadcast
+  task automatic hold_hit(logic [35:0] page, ref request_rec held);
+    request_rec r;
+    int         waited;
+    r = send(1, PENDING_CTX, page);
+    wait_done(r);
+    rsp_hold[1] = 1'b1;
+    held = send(1, PENDING_CTX, page, 1'b1);
+    waited = 0;
+    while (rsp_valid[1] !== 1'b1 && waited < 200) begin
+      tick();
+      waited++;
+    end
+    if (rsp_valid[1] !== 1'b1) bench_log::fail("the held hit never reached rsp1");
+  endtask
+
+  // ==========================================================================
+  // First cycle after a core reset
+  // ==========================================================================
+  task automatic pending_reset_steps();
+    // ID held on the pins through a reset that ends the previous test
+    core_reset_assert();
+    reg_read(REG_ID);
+    tick(6);
+    core_reset_release();
+    wait_ready();
+    cfg_idle();
+    if (last_taken_cycle != cfg_ready_first) bench_log::fail($sformatf("ID read taken at cycle %0d, cfg_in_ready rose at %0d", last_taken_cycle, cfg_ready_first));
+    if (last_read_data != ID_REVISION_2) bench_log::fail($sformatf("ID reads %h after the reset, expected revision 2", last_read_data));
+    for (int p = 0; p < 36; p++) begin
+      owed[p]          = 0;
+      manual_pulses[p] = 0;
+    end
+    ack_quiet = 1'b0;
+
+    check_begin("ack_pending_reset");
+
+    // Every enabled port holds a broadcast shootdown when the core is reset
+    set_ack_modes(2);
+    void'(ref_model::new_image(PENDING_CTX));
+    write_roots(PENDING_CTX, PENDING_CTX);
+    enable_ports(PENDING_PORTS);
+    cfg_idle();
+    shootdown(SCOPE_CTX, PENDING_CTX, '0);
+    wait_broadcast();
+    tick(4);
+    pending_reads.delete();
+    read_pending();
+    cfg_idle();
+    expect_pending(0, {28'd0, PENDING_PORTS}, "before the core reset");
+
+    // The same ports are enabled again right after the reset, as after their
+    // own reset. No shootdown is outstanding then, so every bit must read 0.
+    core_reset_assert();
+    pending_reads.delete();
+    read_pending();
+    enable_ports(PENDING_PORTS);
+    read_pending();
+    reg_read(REG_PORT_ENABLE);
+    tick(5);
+    core_reset_release();
+    wait_ready();
+    cfg_idle();
+    expect_pending(0, '0, "first cycle after the core reset");
+    if (pending_reads.size() > 0 && pending_reads[0].sample != cfg_ready_first + 2) begin
+      bench_log::fail($sformatf("ACK_PENDING read sampled at cycle %0d, cfg_in_ready rose at %0d", pending_reads[0].sample, cfg_ready_first));
+    end
+    expect_pending(1, '0, "ports enabled again after the core reset, no shootdown outstanding");
+    for (int p = 0; p < 36; p++) begin
+      owed[p]          = 0;
+      manual_pulses[p] = 0;
+    end
+    ack_quiet = 1'b0;
+
+    // The first shootdown after the reset is counted from its broadcast
+    shootdown(SCOPE_CTX, PENDING_CTX, '0);
+    wait_broadcast();
+    tick(4);
+    read_pending();
+    cfg_idle();
+    expect_pending(2, {28'd0, PENDING_PORTS}, "first shootdown after the core reset broadcast");
+    pay_all();
+    sd_idle();
+    tick(4);
+    read_pending();
+    cfg_idle();
+    expect_pending(3, '0, "first shootdown after the core reset completed");
+    check_end();
+
+    write_roots(PENDING_CTX, PENDING_CTX);
+    enable_ports('1);
+    cfg_idle();
+  endtask
+
+  // ==========================================================================
+  // Writes to the read-only register
+  // ==========================================================================
+  // A design without the register answers a write with result 2 as well, so
+  // every read after a write must give result 0 and the contents from before.
+  task automatic pending_write_steps();
+    check_begin("ack_pending_write");
+    set_ack_modes(0);
+    ack_delay_min = 1;
+    ack_delay_max = 12;
+    enable_ports('1);
+    cfg_idle();
+
+    // Every port enabled, no shootdown outstanding
+    pending_reads.delete();
+    read_pending();
+    reg_write(ACK_PENDING_INDEX, '1);
+    read_pending();
+    reg_read(REG_PORT_ENABLE);
+    reg_read(REG_PROTO_ERROR);
+    reg_read(REG_STATUS);
+    cfg_idle();
+    expect_pending(0, '0, "every port enabled, no shootdown outstanding");
+    expect_pending(1, '0, "after a write of ones, no shootdown outstanding");
+
+    // Port 33 holds a broadcast shootdown
+    ack_mode[33] = 2;
+    shootdown(SCOPE_PAGE, PENDING_CTX, 36'h5_0003);
+    wait_broadcast();
+    tick(60);
+    read_pending();
+    reg_write(ACK_PENDING_INDEX, '0);
+    read_pending();
+    reg_write(ACK_PENDING_INDEX, '1);
+    read_pending();
+    reg_read(REG_PORT_ENABLE);
+    reg_read(REG_ACK_COUNT0);
+    reg_read(REG_ACK_COUNT1);
+    reg_read(REG_ACK_COUNT2);
+    reg_read(REG_STATUS);
+    cfg_idle();
+    if (sd_open.size() != 1) bench_log::fail("the shootdown held by port 33 completed");
+    expect_pending(2, port_bit(33), "port 33 holds the shootdown");
+    expect_pending(3, port_bit(33), "after a write of zeros, port 33 holding");
+    expect_pending(4, port_bit(33), "after a write of ones, port 33 holding");
+
+    pay_one(33);
+    sd_idle();
+    tick(4);
+    read_pending();
+    cfg_idle();
+    expect_pending(5, '0, "port 33 acknowledged, no shootdown outstanding");
+    ack_mode[33] = 0;
+    check_end();
+  endtask
+
+  // ==========================================================================
+  // Ports holding shootdowns and disables
+  // ==========================================================================
+  task automatic pending_port_steps();
+    sd_rec first;
+
+    set_ack_modes(0);
+    ack_delay_min = 1;
+    ack_delay_max = 12;
+
+    // One enabled port holds the shootdown and is then disabled
+    ack_mode[17] = 2;
+    shootdown(SCOPE_PAGE, PENDING_CTX, 36'h1_2345);
+    wait_broadcast();
+    tick(60);
+    pending_reads.delete();
+    read_pending();
+    cfg_idle();
+    expect_pending(0, port_bit(17), "port 17 holds the shootdown");
+    if (sd_open.size() != 1) bench_log::fail("the shootdown held by port 17 completed");
+    enable_ports(~36'd0 & ~36'(port_bit(17)));
+    sd_idle();
+    read_pending();
+    cfg_idle();
+    expect_pending(1, '0, "port 17 disabled and the shootdown completed");
+    send_owed(17);
+    tick(8);
+    enable_ports('1);
+    reg_read(REG_PORT_ENABLE);
+    cfg_idle();
+    ack_mode[17] = 0;
+
+    // Two ports across two shootdowns: port 4 answers the first at once
+    ack_mode[4]  = 2;
+    ack_mode[33] = 2;
+    shootdown(SCOPE_PAGE, PENDING_CTX, 36'h2_0001);
+    wait_broadcast();
+    first = sd_open[0];
+    pay_one(4);
+    tick(40);
+    shootdown(SCOPE_CTX, PENDING_CTX, '0);
+    wait_broadcast();
+    tick(60);
+    pending_reads.delete();
+    read_pending();
+    cfg_idle();
+    expect_pending(0, port_bit(33), "port 33 holds both, port 4 the second");
+
+    pay_one(33);
+    wait_sd_done(first);
+    tick(4);
+    read_pending();
+    cfg_idle();
+    expect_pending(1, port_bit(4) | port_bit(33), "the first shootdown completed, both ports hold the second");
+    pay_one(4);
+    tick(8);
+    read_pending();
+    cfg_idle();
+    expect_pending(2, port_bit(33), "port 4 answered the second");
+    pay_one(33);
+    sd_idle();
+    read_pending();
+    cfg_idle();
+    expect_pending(3, '0, "both shootdowns completed");
+    ack_mode[4]  = 0;
+    ack_mode[33] = 0;
+
+    // Case 4: a read after a PORT_ENABLE write sees it, a read before does not
+    ack_mode[8]  = 2;
+    ack_mode[26] = 2;
+    shootdown(SCOPE_PAGE, PENDING_CTX, 36'h3_0002);
+    wait_broadcast();
+    tick(60);
+    pending_reads.delete();
+    read_pending();
+    enable_ports(~36'd0 & ~36'(port_bit(8)));
+    read_pending();
+    enable_ports(~36'd0 & ~36'(port_bit(8)) & ~36'(port_bit(26)));
+    read_pending();
+    cfg_idle();
+    sd_idle();
+    expect_pending(0, port_bit(8) | port_bit(26), "read before the PORT_ENABLE write");
+    expect_pending(1, port_bit(26), "read after port 8 was disabled");
+    expect_pending(2, '0, "read after port 26 was disabled");
+    send_owed(8);
+    send_owed(26);
+    tick(8);
+    enable_ports('1);
+    cfg_idle();
+    ack_mode[8]  = 0;
+    ack_mode[26] = 0;
+  endtask
+
+  // ==========================================================================
+  // Case 1: the broadcast counts from the cycle after inv_valid
+  // ==========================================================================
+  task automatic pending_broadcast_steps(bit [44:0] keys [$]);
+    request_rec held;
+    sd_rec      s;
+    sd_rec      older;
+    bit         reached [int];
+    bit [63:0]  expected;
+    longint     broadcast;
+    logic [35:0] page;
+
+    set_ack_modes(2);
+    enable_ports(PENDING_PORTS);
+    cfg_idle();
+
+    // A shootdown taken but held before its broadcast does not count
+    page = keys[0][35:0];
+    shootdown(SCOPE_PAGE, PENDING_CTX, keys[1][35:0]);
+    wait_broadcast();
+    older = sd_open[0];
+    pay_all();
+    manual_pulses[5] = 0;
+    owed[5] = 1;
+    tick(8);
+    hold_hit(page, held);
+    pending_reads.delete();
+    shootdown(SCOPE_PAGE, PENDING_CTX, page);
+    cfg_idle();
+    read_pending(4);
+    cfg_idle();
+    if (sd_open.size() != 2 || sd_open[1].broadcast_cycle >= 0) bench_log::fail("the second shootdown was broadcast while a hit for its page was held");
+    for (int i = 0; i < 4; i++) expect_pending(i, port_bit(5), "second shootdown taken, not broadcast");
+    rsp_hold[1] = 1'b0;
+    wait_done(held);
+    wait_broadcast();
+    read_pending();
+    cfg_idle();
+    expect_pending(4, port_bit(5), "second shootdown broadcast");
+    pay_all();
+    sd_idle();
+    tick(4);
+
+    // Reads sampled around the broadcast, with the release moved a cycle at a time
+    for (int delay = 0; delay < 8; delay++) begin
+      page = keys[2 + delay][35:0];
+      hold_hit(page, held);
+      pending_reads.delete();
+      shootdown(SCOPE_PAGE, PENDING_CTX, page);
+      cfg_idle();
+      s = sd_open[0];
+      read_pending(24);
+      tick(40 + delay);
+      rsp_hold[1] = 1'b0;
+      wait_done(held);
+      cfg_idle();
+      broadcast = s.broadcast_cycle;
+      if (broadcast < 0) bench_log::fail("no broadcast while the reads ran");
+      foreach (pending_reads[i]) begin
+        expected = pending_reads[i].sample > broadcast ? {28'd0, PENDING_PORTS} : '0;
+        expect_pending(i, expected, $sformatf("%0d cycles from the broadcast", pending_reads[i].sample - broadcast));
+        reached[int'(pending_reads[i].sample - broadcast)] = 1'b1;
+      end
+      pay_all();
+      sd_idle();
+      tick(4);
+    end
+    for (int offset = -1; offset <= 1; offset++) expect_offset(reached, offset, "broadcast");
+  endtask
+
+  // ==========================================================================
+  // Cases 2 and 3: the acknowledgment pulse and the SD_DONE cycle
+  // ==========================================================================
+  // Port 12 holds two shootdowns and answers the older one. Its bit falls two
+  // cycles after the pulse and rises again with the older one's SD_DONE.
+  task automatic pending_pulse_steps();
+    sd_rec      older;
+    bit         reached_pulse [int];
+    bit         reached_done [int];
+    bit [63:0]  expected;
+    longint     pulse;
+    longint     done;
+    int         counted;
+    int         awaiting;
+    longint     sample;
+
+    for (int delay = 0; delay < 8; delay++) begin
+      pending_reads.delete();
+      shootdown(SCOPE_PAGE, PENDING_CTX, 36'h4_0000 + 36'(delay));
+      shootdown(SCOPE_CTX, PENDING_CTX, '0);
+      wait_broadcast();
+      older = sd_open[0];
+      for (int p = 0; p < 36; p++) if (p != 12) send_owed(p);
+      tick(10);
+      read_pending(30);
+      tick(4 + delay);
+      pay_one(12);
+      wait_sd_done(older);
+      cfg_idle();
+      pulse = last_pulse[12];
+      done  = older.done_cycle;
+      foreach (pending_reads[i]) begin
+        sample   = pending_reads[i].sample;
+        counted  = sample >= pulse + 2 ? 1 : 2;
+        awaiting = sample >= done ? 1 : 2;
+        expected = counted >= awaiting ? port_bit(12) : '0;
+        expect_pending(i, expected, $sformatf("%0d cycles from the pulse, %0d from SD_DONE", sample - pulse, sample - done));
+        reached_pulse[int'(sample - pulse)] = 1'b1;
+        reached_done[int'(sample - done)]   = 1'b1;
+      end
+      pay_one(12);
+      sd_idle();
+      tick(4);
+    end
+    for (int offset = 0; offset <= 2; offset++) expect_offset(reached_pulse, offset, "acknowledgment pulse");
+    for (int offset = -1; offset <= 0; offset++) expect_offset(reached_done, offset, "SD_DONE");
+  endtask
+
+  // ==========================================================================
+  // Reads of ACK_PENDING under random traffic
+  // ==========================================================================
+  task automatic pending_random_steps(bit [44:0] keys [$]);
+    bit [44:0] key;
+    int        reads_before;
+    int        nonzero;
+    int        port;
+
+    set_ack_modes(0);
+    ack_delay_min = 4;
+    ack_delay_max = 60;
+    enable_ports('1);
+    cfg_idle();
+    load_stream(keys);
+    stream_hit = 1'b0;
+    for (int p = 0; p < 4; p++) req_valid_pct[p] = 40;
+    cfg_out_ready_pct = 60;
+    set_streams(1'b1);
+    pending_reads.delete();
+
+    for (int step = 0; step < 1600; step++) begin
+      if (cfg_queue.size() < 2) read_pending();
+      if (random_source::chance(3) && sd_open.size() < 6) begin
+        key = keys[random_source::rand32() % keys.size()];
+        shootdown(random_source::chance(92) ? SCOPE_PAGE : SCOPE_CTX, key[44:36], key[35:0]);
+      end
+      if (random_source::chance(1)) begin
+        port = random_source::rand32() % 36;
+        enable_ports(random_source::chance(50) ? '1 : ~36'd0 & ~36'(port_bit(port)));
+      end
+      tick();
+    end
+    set_streams(1'b0);
+    for (int p = 0; p < 4; p++) req_valid_pct[p] = 100;
+    cfg_out_ready_pct = 100;
+    wait_idle();
+    tick(60);
+    enable_ports('1);
+    read_pending();
+    cfg_idle();
+
+    nonzero = 0;
+    foreach (pending_reads[i]) if (pending_reads[i].data != 0) nonzero++;
+    bench_log::note($sformatf("ACK_PENDING under traffic: %0d reads, %0d with a port pending", pending_reads.size(), nonzero));
+    if (nonzero < 40 || pending_reads.size() - nonzero < 40) bench_log::fail("fewer than 40 reads under traffic saw a port pending, or none");
+    expect_pending(pending_reads.size() - 1, '0, "after the traffic");
+  endtask
+
+  // ==========================================================================
+  // Steps after any test, or on their own
+  // ==========================================================================
+  task automatic ack_pending_steps();
+    bit [44:0] keys [$];
+
+    bench_log::note("ACK_PENDING steps");
+    axi_latency_min = 2;
+    axi_latency_max = 6;
+    for (int p = 0; p < 4; p++) begin
+      req_valid_pct[p] = 100;
+      rsp_ready_pct[p] = 100;
+      rsp_hold[p]      = 1'b0;
+    end
+    cfg_out_ready_pct = 100;
+    pending_reset_steps();
+    pending_write_steps();
+    map_regions(PENDING_CTX, 3, 16, keys);
+    pending_port_steps();
+    pending_broadcast_steps(keys);
+    pending_pulse_steps();
+    pending_random_steps(keys);
+    wait_idle();
+  endtask
+
+  task automatic test_ack_pending();
+    startup();
+    ack_pending_steps();
+  endtask
diff --git a/tb/ptw_tb_pkg.sv b/tb/ptw_tb_pkg.sv
index c3a1f77..7b5f52b 100644
--- a/tb/ptw_tb_pkg.sv
+++ b/tb/ptw_tb_pkg.sv
@@ -97,6 +97,14 @@ package ptw_tb_pkg;
     bit [63:0] data;
     bit [63:0] care;
     string     what;
+    // From release 1.3 (ECO 1)
+    longint    sample_cycle;  // -1 unless the data is filled in at that cycle
+    bit        sampled;
+    bit [35:0] enabled;
+    function new();
+      sample_cycle = -1;
+      sampled      = 1'b0;
+    endfunction
   endclass
 
   class sd_rec;
@@ -107,9 +115,11 @@ package ptw_tb_pkg;
     logic [35:0] vpn;
     longint      send_cycle;
     longint      broadcast_cycle;
+    longint      done_cycle;      // first cycle of its SD_DONE on cfg_out
     bit          done;
     function new();
       broadcast_cycle = -1;
+      done_cycle      = -1;
       done            = 1'b0;
     endfunction
   endclass
diff --git a/tb/runs.txt b/tb/runs.txt
index 95be4cd..426d00b 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,8 +5,8 @@
 +test=shootdown +seed=5 +fabric_ns=0.9
 +test=sd_cases +seed=6 +then=sd_neighbours
 +test=acks +seed=7 +then=corner
-+test=backpressure +seed=8
++test=backpressure +seed=8 +then=ack_pending
 +test=core_reset +seed=9
 +test=fabric_reset +seed=10
-+test=core_reset_ar +seed=11
++test=core_reset_ar +seed=11 +then=ack_pending
 +test=storm +seed=12 +then=fill_order
diff --git a/tb/tb.mk b/tb/tb.mk
index 6c6cf67..f713463 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -7,7 +7,7 @@ TB_DESIGN  := designs/cranefly_ptw.json
 TB_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TB_DESIGN)'))['files']))")
 TB_SOURCES := tb/ptw_tb_pkg.sv tb/ptw_ref_model.sv tb/ptw_axi_subordinate.sv tb/cranefly_ptw_tb.sv
 TB_HEADERS := tb/ptw_tb_tests.svh tb/ptw_tb_fault_tests.svh tb/ptw_tb_corner_tests.svh tb/ptw_tb_order_tests.svh \
-              tb/ptw_tb_slice_tests.svh
+              tb/ptw_tb_slice_tests.svh tb/ptw_tb_ack_pending_tests.svh
 TB_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
               tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
 TB_RUNS    := tb/runs.txt
