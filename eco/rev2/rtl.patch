diff -ruN a/rtl/sdt_ahb_port.sv b/rtl/sdt_ahb_port.sv
--- a/rtl/sdt_ahb_port.sv
+++ b/rtl/sdt_ahb_port.sv
@@ -93,7 +93,9 @@
 
   // ADDRESS PHASE DECODE
   assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
-  assign global_bad = ~ahb_haddr[15] & (ahb_hwrite | (ahb_haddr[14:4] != 11'd0) | (ahb_haddr[3:2] == 2'b11));
+  // GLOBAL_STATUS is the one global word that takes a write.
+  assign global_bad = ~ahb_haddr[15] & ((ahb_hwrite & (ahb_haddr[3:2] != 2'b01)) | (ahb_haddr[14:4] != 11'd0)
+                                        | (ahb_haddr[3:2] == 2'b11));
   assign bad_transfer = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | global_bad | ~core_ready;
 
   assign launch = (fabric_state == FABRIC_WAIT) & core_ready & ~busy_sync & ~acknowledge_sync;
diff -ruN a/rtl/sdt_host_fanout.sv b/rtl/sdt_host_fanout.sv
--- a/rtl/sdt_host_fanout.sv
+++ b/rtl/sdt_host_fanout.sv
@@ -2,6 +2,7 @@
 module sdt_host_fanout (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
 
   // COMMAND FROM THE REGISTER PORT
   input  logic             cmd_valid,
@@ -52,6 +53,10 @@
   logic        acknowledged;
   logic [1:0]  settle;
   logic [31:0] global_rdata;
+  logic        status_rst_n;
+  logic        queue_full;
+  logic        queue_full_held;               // sticky part of QUEUE_FULL
+  logic        queue_full_clear;
 
   // STARTUP DELAY
   always_ff @(posedge clk or negedge rst_n) begin
@@ -77,12 +82,30 @@
   assign decide = ((cmd_valid & head_access) | waiting) & started;
   assign acknowledged = outstanding & host_ack[head];
 
+  // QUEUE FULL STATUS
+  // The queue never holds more than 256 events, so the top bit of its level
+  // alone marks it full. The register port refuses every global write but
+  // one to GLOBAL_STATUS, so any global write here is a write to that word.
+  assign queue_full = queue_level[8];
+  assign queue_full_clear = cmd_valid & ~head_access & cmd_write & cmd_wdata[9];
+
+  // The flop is on no scan chain, so test mode holds it in reset.
+  assign status_rst_n = rst_n & ~test_mode;
+
+  always_ff @(posedge clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      queue_full_held <= 1'b0;
+    end else begin
+      queue_full_held <= queue_full | (queue_full_held & ~queue_full_clear);
+    end
+  end
+
   // GLOBAL REGISTERS
   always_comb begin
     case (cmd_addr[1:0])
-      2'd0: global_rdata = CHIP_ID;
-      2'd1: global_rdata = {7'd0, queue_level, 7'd0, bist_refused, bist_pass & bist_done, bist_done, bist_busy,
-                            queue_empty, head_drained};
+      2'd0: global_rdata = sdt_rev_pkg::CHIP_ID;
+      2'd1: global_rdata = {7'd0, queue_level, 6'd0, queue_full_held | queue_full, bist_refused,
+                            bist_pass & bist_done, bist_done, bist_busy, queue_empty, head_drained};
       2'd2: global_rdata = {15'd0, bist_fail & {17{bist_done}}};
       default: global_rdata = 32'd0;
     endcase
diff -ruN a/rtl/sdt_rev_pkg.sv b/rtl/sdt_rev_pkg.sv
--- a/rtl/sdt_rev_pkg.sv
+++ b/rtl/sdt_rev_pkg.sv
@@ -0,0 +1,9 @@
+// Revision 2 identification. The shared package keeps the release 1.0
+// values, since the partitions are built from it as released; the top's
+// TAP and global registers take these instead.
+package sdt_rev_pkg;
+
+  localparam logic [31:0] IDCODE = 32'h205D_7001;  // version field [31:28] = 2
+  localparam logic [31:0] CHIP_ID = 32'h5344_5402;
+
+endpackage
diff -ruN a/rtl/sdt_tap.sv b/rtl/sdt_tap.sv
--- a/rtl/sdt_tap.sv
+++ b/rtl/sdt_tap.sv
@@ -144,7 +144,7 @@
   // DATA REGISTERS
   always_comb begin
     case (ir)
-      IR_IDCODE:       dr_capture = IDCODE;
+      IR_IDCODE:       dr_capture = sdt_rev_pkg::IDCODE;
       IR_MBIST_STATUS: dr_capture = {11'd0, fail_held & {17{done_shown}}, refused_sync, pass_held & done_shown,
                                      done_shown, busy_sync};
       default:         dr_capture = 32'd0;
diff -ruN a/rtl/shimla_sdt.sv b/rtl/shimla_sdt.sv
--- a/rtl/shimla_sdt.sv
+++ b/rtl/shimla_sdt.sv
@@ -300,6 +300,7 @@
   sdt_host_fanout u_host_fanout (
     .clk(clk),
     .rst_n(clk_rst_n),
+    .test_mode(test_mode),
     .cmd_valid(cmd_valid),
     .cmd_write(cmd_write),
     .cmd_addr(cmd_addr),
