Conditional stealing: the STEAL_THRESHOLD register at slice configuration address 1 and its term in the steal plan.

diff --git a/rtl/zsd_slice.sv b/rtl/zsd_slice.sv
index ea563aa..65b878c 100644
--- a/rtl/zsd_slice.sv
+++ b/rtl/zsd_slice.sv
@@ -48,15 +48,17 @@ module zsd_slice #(
   assign scan_out = 8'd0;
 
   // Configuration
-  logic steal_enable;
+  logic       steal_enable;
+  logic [6:0] steal_threshold;
 
   zsd_slice_config u_config (
-    .clk          (clk),
-    .reset        (reset),
-    .cfg_valid    (cfg_valid),
-    .cfg_addr     (cfg_addr),
-    .cfg_wdata    (cfg_wdata),
-    .steal_enable (steal_enable)
+    .clk             (clk),
+    .reset           (reset),
+    .cfg_valid       (cfg_valid),
+    .cfg_addr        (cfg_addr),
+    .cfg_wdata       (cfg_wdata),
+    .steal_enable    (steal_enable),
+    .steal_threshold (steal_threshold)
   );
 
   // Weight rows
@@ -294,25 +296,26 @@ module zsd_slice #(
   zsd_steal_arbiter #(
     .LANES (LANES)
   ) u_steal_arbiter (
-    .clk            (clk),
-    .reset          (reset),
-    .steal_enable   (steal_enable),
-    .token_waiting  (token_waiting),
-    .lane_ready     (lane_ready),
-    .list_closed    (list_closed),
-    .list_pointer   (list_pointer),
-    .list_limit     (list_limit),
-    .list_slot      (list_slot),
-    .list_tile      (list_tile),
-    .list_row_base  (list_row_base),
-    .steal_take     (steal_take),
-    .steal_cut      (steal_cut),
-    .steal_split    (steal_split),
-    .steal_slot     (steal_slot),
-    .steal_tile     (steal_tile),
-    .steal_row_base (steal_row_base),
-    .steal_row      (steal_row),
-    .steal_limit    (steal_limit)
+    .clk             (clk),
+    .reset           (reset),
+    .steal_enable    (steal_enable),
+    .steal_threshold (steal_threshold),
+    .token_waiting   (token_waiting),
+    .lane_ready      (lane_ready),
+    .list_closed     (list_closed),
+    .list_pointer    (list_pointer),
+    .list_limit      (list_limit),
+    .list_slot       (list_slot),
+    .list_tile       (list_tile),
+    .list_row_base   (list_row_base),
+    .steal_take      (steal_take),
+    .steal_cut       (steal_cut),
+    .steal_split     (steal_split),
+    .steal_slot      (steal_slot),
+    .steal_tile      (steal_tile),
+    .steal_row_base  (steal_row_base),
+    .steal_row       (steal_row),
+    .steal_limit     (steal_limit)
   );
 
   // Entry banks
diff --git a/rtl/zsd_slice_config.sv b/rtl/zsd_slice_config.sv
index 5c01d95..d54748b 100644
--- a/rtl/zsd_slice_config.sv
+++ b/rtl/zsd_slice_config.sv
@@ -5,14 +5,17 @@ module zsd_slice_config (
   input  logic        cfg_valid,
   input  logic [5:0]  cfg_addr,
   input  logic [15:0] cfg_wdata,
-  output logic        steal_enable
+  output logic        steal_enable,
+  output logic [6:0]  steal_threshold
 );
 
-  // Every address is decoded. Only CONTROL (address 0) holds a register, and
-  // writes to the others are ignored.
+  // Every address is decoded. Only CONTROL (address 0) and STEAL_THRESHOLD
+  // (address 1) hold registers, and writes to the others are ignored.
   logic control_write;
+  logic threshold_write;
 
-  assign control_write = cfg_valid && cfg_addr == 6'd0;
+  assign control_write   = cfg_valid && cfg_addr == 6'd0;
+  assign threshold_write = cfg_valid && cfg_addr == 6'd1;
 
   // CONTROL
   always_ff @(posedge clk) begin
@@ -22,4 +25,12 @@ module zsd_slice_config (
       steal_enable <= cfg_wdata[0];
   end
 
+  // STEAL_THRESHOLD
+  always_ff @(posedge clk) begin
+    if (reset)
+      steal_threshold <= 7'd0;
+    else if (threshold_write)
+      steal_threshold <= cfg_wdata[6:0];
+  end
+
 endmodule
diff --git a/rtl/zsd_steal_arbiter.sv b/rtl/zsd_steal_arbiter.sv
index 7c6a080..27f386c 100644
--- a/rtl/zsd_steal_arbiter.sv
+++ b/rtl/zsd_steal_arbiter.sv
@@ -3,7 +3,8 @@
 // lanes' registers, then the split of that list is planned from its present
 // state, and then the plan is granted to the lowest-numbered ready lane. The
 // split lies past the end of the word after the victim's current one, which
-// its reads in the planning and the granting cycle cannot pass.
+// its reads in the planning and the granting cycle cannot pass. A list is
+// planned only while it holds more entries past that point than the threshold.
 module zsd_steal_arbiter #(
   parameter int LANES = 8
 ) (
@@ -11,6 +12,7 @@ module zsd_steal_arbiter #(
   input  logic                  reset,
 
   input  logic                  steal_enable,
+  input  logic [6:0]            steal_threshold,
   input  logic                  token_waiting,
 
   input  logic [LANES-1:0]      lane_ready,
@@ -122,6 +124,14 @@ module zsd_steal_arbiter #(
   assign split_word        = word_sum[6:1];
   assign list_long_enough  = !victim_words[6] && victim_words[5:0] >= 6'd2;
 
+  // Entries past the boundary against the threshold. The difference wraps
+  // only where the list is too short to steal from anyway.
+  logic [7:0] victim_entries;
+  logic       above_threshold;
+
+  assign victim_entries  = victim_limit - {boundary_word, 2'b00};
+  assign above_threshold = victim_entries > {1'b0, steal_threshold};
+
   // Plan. A steal granted in this cycle may cut the same victim, so it voids
   // the plan being made.
   logic             steal;
@@ -135,6 +145,7 @@ module zsd_steal_arbiter #(
       plan_valid <= candidate != '0
                  && victim_closed
                  && list_long_enough
+                 && above_threshold
                  && !steal;
   end
 
