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
index 21a5196..b6ff131 100644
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
@@ -104,19 +105,26 @@ module ptw_ack_count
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
