Spine repair of both resets and the configuration handshake: every core reset holds the synchronized reset for three edges or more, the AHB register file drops a transfer that hresetn cuts and serves every transfer after it as the register map gives, and the core's acknowledge follows the request through a core reset.

--- a/rtl/stonefish_zsd.sv
+++ b/rtl/stonefish_zsd.sv
@@ -49,6 +49,7 @@
 );
 
   logic                 core_rst_n;
+  logic                 bus_early_rst_n;
   logic                 bus_rst_n;
 
   logic                 room;
@@ -105,6 +106,7 @@
     .clk         (clk),
     .async_rst_n (rst_n),
     .test_mode   (test_mode),
+    .early_rst_n (),
     .sync_rst_n  (core_rst_n)
   );
 
@@ -112,6 +114,7 @@
     .clk         (hclk),
     .async_rst_n (hresetn),
     .test_mode   (test_mode),
+    .early_rst_n (bus_early_rst_n),
     .sync_rst_n  (bus_rst_n)
   );
 
@@ -337,6 +340,7 @@
     .LANES (LANES)
   ) u_ahb_regs (
     .hclk                (hclk),
+    .early_rst_n         (bus_early_rst_n),
     .rst_n               (bus_rst_n),
     .hsel                (hsel),
     .haddr               (haddr),
--- a/rtl/zsd_ahb_regs.sv
+++ b/rtl/zsd_ahb_regs.sv
@@ -7,6 +7,7 @@
   parameter int LANES = 8
 ) (
   input  logic        hclk,
+  input  logic        early_rst_n,
   input  logic        rst_n,
 
   input  logic        hsel,
@@ -48,6 +49,8 @@
   logic        proto_error_seen;
   logic        core_reset_seen;
   logic        busy;
+  logic        early_last;
+  logic        phase_cut;
   logic        phase_valid;
   logic        phase_write;
   logic        phase_word;
@@ -60,7 +63,6 @@
   logic        error_tail;
   logic        command_wait;
   logic        command_issue;
-  logic [1:0]  issue_recent;
   logic [31:0] token_count;
   logic [31:0] pair_count;
   logic [31:0] status;
@@ -77,15 +79,29 @@
     .sync_out ({acknowledge_seen, core_running, proto_error_seen, core_reset_seen})
   );
 
-  // Address phase. The synchronized reset leaves this domain four edges after
-  // hresetn rises, and a transfer can start in the first of them, so the
-  // address phase is sampled in reset too. A master is idle while hresetn is
-  // low, which clears the phase.
-  always_ff @(posedge hclk) begin
-    if (hready) begin
+  // Reset. The register file reads the synchronizer's output, which falls as
+  // soon as hresetn does and rises at the second hclk edge after hresetn rises.
+  // A transfer in its data phase when hresetn falls is cut: its response ends
+  // at once and it has no effect at the next edge. A master is idle while
+  // hresetn is low, so every transfer after that is new and gets its normal
+  // response, also one that starts in the first cycle after the rise. The cut
+  // reaches the bus outputs without an edge, because a pulse that no edge
+  // samples ends before the master's first edge after it.
+  always_ff @(posedge hclk) begin
+    early_last <= early_rst_n;
+  end
+
+  assign phase_cut = early_last & ~early_rst_n;
+
+  // Address phase. An unknown hready in simulation takes the address phase,
+  // as the hardware does once a random start state has settled.
+  always_ff @(posedge hclk) begin
+    if (!hready) begin
+      if (error_first | phase_cut) begin
+        phase_valid <= 1'b0;
+      end
+    end else begin
       phase_valid <= hsel & htrans[1];
-    end else if (error_first | ~rst_n) begin
-      phase_valid <= 1'b0;
     end
   end
 
@@ -106,33 +122,24 @@
 
   assign command_write = phase_valid & phase_write & phase_word & phase_command;
   assign busy          = command_request | acknowledge_seen;
-  assign command_wait  = command_write & core_running & busy & rst_n;
-  assign command_issue = command_write & core_running & ~busy;
-
-  // While this domain is in reset every transfer completes in one cycle with
-  // OKAY, because the reset cannot hold a phase through wait states. A command
-  // that finds the handshake busy then is dropped, and so is a wrong size.
-  assign error_first = phase_valid & rst_n & (~phase_word | (command_write & ~core_running));
+  assign command_wait  = command_write & core_running & busy;
+  assign command_issue = command_write & core_running & ~busy & ~phase_cut;
+  assign error_first   = phase_valid & (~phase_word | (command_write & ~core_running));
 
   // Response
   always_ff @(posedge hclk) begin
-    error_tail <= error_first;
+    error_tail <= error_first & ~phase_cut;
   end
 
-  assign hreadyout = ~(error_first | command_wait);
-  assign hresp     = error_first | error_tail;
-
-  // Command to clk. A command issued while this domain is still leaving reset
-  // keeps its request through the remaining reset edges, which end at most two
-  // edges after the issue.
-  always_ff @(posedge hclk) begin
-    issue_recent <= {issue_recent[0], command_issue};
-  end
+  assign hreadyout = ~((error_first | command_wait) & ~phase_cut);
+  assign hresp     = (error_first | error_tail) & ~phase_cut;
 
+  // Command to clk. A command from the first cycle after hresetn rises is
+  // issued at the edge at which the synchronizer's output rises.
   always_ff @(posedge hclk) begin
     if (command_issue) begin
       command_request <= 1'b1;
-    end else if (acknowledge_seen | (~rst_n & ~(|issue_recent))) begin
+    end else if (acknowledge_seen | ~early_rst_n) begin
       command_request <= 1'b0;
     end
   end
@@ -149,9 +156,11 @@
     end
   end
 
-  // Snapshot capture, once the acknowledge shows the held counters are stable
+  // Snapshot capture, once the acknowledge shows the held counters are stable.
+  // The counters stay clear until the synchronized reset ends, well before the
+  // acknowledge of a snapshot issued after the rise can arrive.
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
+    if (~early_rst_n | ~rst_n) begin
       token_count <= '0;
       pair_count  <= '0;
     end else if (command_request & acknowledge_seen & command_snapshot) begin
--- a/rtl/zsd_core_status.sv
+++ b/rtl/zsd_core_status.sv
@@ -54,18 +54,20 @@
     .sync_out (request_seen)
   );
 
-  // A request that is already high when a core reset ends is acknowledged
-  // without its write or clear. Applying a clear after the reset would wipe
-  // the CORE_RESET flag that the reset has just set.
+  // The acknowledge follows the request through a core reset too, so that
+  // every request gets exactly one acknowledge, which falls only after the
+  // request has. A request that is already high when a core reset ends is
+  // acknowledged without its write or clear. Applying a clear after the reset
+  // would wipe the CORE_RESET flag that the reset has just set.
+  always_ff @(posedge clk) begin
+    command_acknowledge <= request_seen;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      command_acknowledge <= 1'b0;
-      stale               <= 1'b1;
-    end else begin
-      command_acknowledge <= request_seen;
-      if (!request_seen) begin
-        stale <= 1'b0;
-      end
+      stale <= 1'b1;
+    end else if (!request_seen) begin
+      stale <= 1'b0;
     end
   end
 
--- a/rtl/zsd_reset_sync.sv
+++ b/rtl/zsd_reset_sync.sv
@@ -3,6 +3,7 @@
   input  logic clk,
   input  logic async_rst_n,
   input  logic test_mode,
+  output logic early_rst_n,
   output logic sync_rst_n
 );
 
@@ -16,10 +17,18 @@
       meta_stage <= {meta_stage[0], 1'b1};
   end
 
+  // The synchronizer's output, low from the moment the pin falls until the
+  // second edge after it rises
+  assign early_rst_n = meta_stage[1];
+
   // Two plain stages after the synchronizer, so the reset also asserts on a
-  // clock edge and every synchronous reset and act_ready see it together.
+  // clock edge and every synchronous reset and act_ready see it together. The
+  // second stage also reads the synchronizer's output, so that a pulse that no
+  // edge samples, which reaches the stages one edge late, still holds the
+  // reset for three edges as a pulse across an edge does.
   always_ff @(posedge clk) begin
-    edge_stage <= {edge_stage[0], meta_stage[1]};
+    edge_stage[0] <= meta_stage[1];
+    edge_stage[1] <= edge_stage[0] & meta_stage[1];
   end
 
   // Test bypass: scan controls the reset straight from the pin. The select is
