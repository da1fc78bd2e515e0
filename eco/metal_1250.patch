Metal revision of the 1.25 GHz grade: STEAL_THRESHOLD resets to 8, and ID reads version 2.

diff --git a/rtl/zsd_ahb_regs.sv b/rtl/zsd_ahb_regs.sv
--- a/rtl/zsd_ahb_regs.sv
+++ b/rtl/zsd_ahb_regs.sv
@@ -41,7 +41,7 @@
   localparam logic [9:0] ADDRESS_TOKEN_COUNT = 10'h004;
   localparam logic [9:0] ADDRESS_PAIR_COUNT  = 10'h005;
 
-  localparam logic [31:0] IDENTITY = {16'h5A5D, 8'd1, 8'(LANES)};
+  localparam logic [31:0] IDENTITY = {16'h5A5D, 8'd2, 8'(LANES)};
 
   logic        acknowledge_seen;
   logic        core_running;
diff --git a/rtl/zsd_slice_config.sv b/rtl/zsd_slice_config.sv
--- a/rtl/zsd_slice_config.sv
+++ b/rtl/zsd_slice_config.sv
@@ -28,7 +28,7 @@
   // STEAL_THRESHOLD
   always_ff @(posedge clk) begin
     if (reset)
-      steal_threshold <= 7'd0;
+      steal_threshold <= 7'd8;
     else if (threshold_write)
       steal_threshold <= cfg_wdata[6:0];
   end
