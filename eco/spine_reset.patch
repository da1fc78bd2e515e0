Spine repair of both resets and the configuration handshake: every core reset holds the synchronized reset for three edges or more, the AHB register file is in reset from the moment hresetn falls and holds a transfer that starts after the rise until its reset ends, and the core's acknowledge follows the request through a core reset.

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
@@ -48,6 +49,7 @@
   logic        proto_error_seen;
   logic        core_reset_seen;
   logic        busy;
+  logic        resetting;
   logic        phase_valid;
   logic        phase_write;
   logic        phase_word;
@@ -60,7 +62,7 @@
   logic        error_tail;
   logic        command_wait;
   logic        command_issue;
-  logic [1:0]  issue_recent;
+  logic        reset_wait;
   logic [31:0] token_count;
   logic [31:0] pair_count;
   logic [31:0] status;
@@ -77,14 +79,22 @@
     .sync_out ({acknowledge_seen, core_running, proto_error_seen, core_reset_seen})
   );
 
-  // Address phase. The synchronized reset leaves this domain four edges after
-  // hresetn rises, and a transfer can start in the first of them, so the
-  // address phase is sampled in reset too. A master is idle while hresetn is
-  // low, which clears the phase.
+  // Reset. The register file is in reset from the moment hresetn falls,
+  // through the synchronizer's first stage, until the synchronized reset ends
+  // four edges after hresetn rises. The first stage feeds register inputs
+  // only, so that no path runs from hresetn to the bus outputs. A transfer cut
+  // by hresetn still drives its response until the next edge, which its
+  // master, being in reset, ignores.
+  assign resetting = ~early_rst_n | ~rst_n;
+
+  // Address phase. A master is idle while hresetn is low, but it can start a
+  // transfer in the first cycle after the rise, so the address phase is
+  // sampled in reset too. A transfer in its data phase when hresetn falls is
+  // dropped at the next edge, with OKAY and no effect.
   always_ff @(posedge hclk) begin
     if (hready) begin
       phase_valid <= hsel & htrans[1];
-    end else if (error_first | ~rst_n) begin
+    end else if (error_first | ~early_rst_n) begin
       phase_valid <= 1'b0;
     end
   end
@@ -107,32 +117,32 @@
   assign command_write = phase_valid & phase_write & phase_word & phase_command;
   assign busy          = command_request | acknowledge_seen;
   assign command_wait  = command_write & core_running & busy & rst_n;
-  assign command_issue = command_write & core_running & ~busy;
+  assign command_issue = command_write & core_running & ~busy & ~resetting;
+  assign error_first   = phase_valid & rst_n & (~phase_word | (command_write & ~core_running));
 
-  // While this domain is in reset every transfer completes in one cycle with
-  // OKAY, because the reset cannot hold a phase through wait states. A command
-  // that finds the handshake busy then is dropped, and so is a wrong size.
-  assign error_first = phase_valid & rst_n & (~phase_word | (command_write & ~core_running));
+  // A transfer that starts after hresetn rises, while the synchronized reset
+  // is still on, waits for it to end and then gets its normal response
+  assign reset_wait = phase_valid & ~rst_n;
 
   // Response
   always_ff @(posedge hclk) begin
-    error_tail <= error_first;
+    if (resetting) begin
+      error_tail <= 1'b0;
+    end else begin
+      error_tail <= error_first;
+    end
   end
 
-  assign hreadyout = ~(error_first | command_wait);
+  assign hreadyout = ~(error_first | command_wait | reset_wait);
   assign hresp     = error_first | error_tail;
 
-  // Command to clk. A command issued while this domain is still leaving reset
-  // keeps its request through the remaining reset edges, which end at most two
-  // edges after the issue.
-  always_ff @(posedge hclk) begin
-    issue_recent <= {issue_recent[0], command_issue};
-  end
-
+  // Command to clk
   always_ff @(posedge hclk) begin
-    if (command_issue) begin
+    if (resetting) begin
+      command_request <= 1'b0;
+    end else if (command_issue) begin
       command_request <= 1'b1;
-    end else if (acknowledge_seen | (~rst_n & ~(|issue_recent))) begin
+    end else if (acknowledge_seen) begin
       command_request <= 1'b0;
     end
   end
@@ -151,7 +161,7 @@
 
   // Snapshot capture, once the acknowledge shows the held counters are stable
   always_ff @(posedge hclk) begin
-    if (!rst_n) begin
+    if (resetting) begin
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
 
@@ -16,12 +17,25 @@
       meta_stage <= {meta_stage[0], 1'b1};
   end
 
+  // The first stage, low from the moment the pin falls until the first edge
+  // after it rises. Logic that must drop a transfer cut by the reset, and
+  // hold one that starts in the first cycle after it, samples it one period
+  // after its release, as a second stage would.
+  assign early_rst_n = meta_stage[0];
+
   // Two plain stages after the synchronizer, so the reset also asserts on a
   // clock edge and every synchronous reset and act_ready see it together.
   always_ff @(posedge clk) begin
     edge_stage <= {edge_stage[0], meta_stage[1]};
   end
 
+  // The reset is held while either plain stage is low. A pulse that no edge
+  // samples reaches the plain stages one edge later than one across an edge,
+  // and would otherwise hold the reset for two edges instead of three.
+  logic edge_rst_n;
+
+  assign edge_rst_n = edge_stage[0] & edge_stage[1];
+
   // Test bypass: scan controls the reset straight from the pin. The select is
   // one kit AND-OR cell with test_mode on the pin's term, so that test_mode at 0
   // closes the pin's arc under case analysis. A multiplexer left to synthesis
@@ -34,7 +48,7 @@
     .A1 (test_mode),
     .A2 (async_rst_n),
     .B1 (functional_mode),
-    .B2 (edge_stage[1]),
+    .B2 (edge_rst_n),
     .Y  (sync_rst_n)
   );
 
