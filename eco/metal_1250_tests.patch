Testbench of the metal revision: STEAL_THRESHOLD resets to 8 in the model, the checks and probes of that value around core and AHB resets, and ID version 2

diff --git a/tb/stonefish_zsd_tb.sv b/tb/stonefish_zsd_tb.sv
--- a/tb/stonefish_zsd_tb.sv
+++ b/tb/stonefish_zsd_tb.sv
@@ -179,6 +179,7 @@
   logic [63:0] token_rows [TAGS][CHANNELS];
   int token_nonzeros [TAGS];
   bit token_spread [TAGS];
+  int token_probe [TAGS];
   bit tag_busy [TAGS];
   int tokens_in_flight = 0;
 
@@ -225,6 +226,8 @@
   int token_threshold_low [TAGS][SLICES];
   int token_threshold_high [TAGS][SLICES];
   int one_lane_checks [SLICES];
+  int probe_checks = 0;
+  localparam int THRESHOLD_RESET = 8;
   int split_tokens [SLICES];
 
   // Signature of every pair and report, in cycles from its start
@@ -303,6 +306,7 @@
   bit pool_last_on_first [POOL];
   bit pool_last_off_second [POOL];
   bit pool_spread [POOL];
+  int pool_probe [POOL];
   int pool_next = 0;
   int token_queue [$];
   weight_write_t weight_queue [$];
@@ -656,6 +660,17 @@
       end
     end
 
+    // A probe's first plan counts token_probe entries past the boundary
+    if (token_probe[tag] > 0 && pair_count[slice][slot] > 0) begin
+      probe_checks++;
+      if (token_threshold_low[tag][slice] >= token_probe[tag] && lanes_used != 1)
+        fail($sformatf("probe tag %0d used %0d lanes of slice %0d with %0d entries past the boundary and threshold %0d", tag,
+          lanes_used, slice, token_probe[tag], token_threshold_low[tag][slice]));
+      if (token_threshold_high[tag][slice] < token_probe[tag] && lanes_used < 2)
+        fail($sformatf("probe tag %0d stayed on one lane of slice %0d with %0d entries past the boundary and threshold %0d", tag,
+          slice, token_probe[tag], token_threshold_high[tag][slice]));
+    end
+
     if (signature_armed)
       signature_add({32'(cycle - signature_start), 8'(slice), 4'(slot), tag, 76'h0});
 
@@ -767,9 +782,9 @@
     for (int slice = 0; slice < SLICES; slice++) begin
       steal_en[slice] = 1'b1;
       steal_known_since[slice] = cycle;
-      threshold_now[slice] = 0;
-      threshold_low[slice] = 0;
-      threshold_high[slice] = 0;
+      threshold_now[slice] = THRESHOLD_RESET;
+      threshold_low[slice] = THRESHOLD_RESET;
+      threshold_high[slice] = THRESHOLD_RESET;
     end
     pairs_since_reset = 0;
     tokens_since_reset = 0;
@@ -800,6 +815,7 @@
     pool_last_on_first[token] = 1'b0;
     pool_last_off_second[token] = 1'b0;
     pool_spread[token] = 1'b0;
+    pool_probe[token] = 0;
     return token;
   endfunction
 
@@ -861,6 +877,7 @@
     driver_gap = pool_pre_gap[token];
     driver_tag = allocate_tag();
     token_spread[driver_tag] = pool_spread[token];
+    token_probe[driver_tag] = pool_probe[token];
   endfunction
 
   function automatic void drive_activations(input bit taken);
@@ -2591,8 +2608,11 @@
   // A threshold of 0 to 4 leaves a slice as it was, cycle for cycle. The
   // same traffic after a core reset must give FROZEN_SIGNATURE, which this
   // run printed on the frozen slice RTL under rtl/, where a write to the
-  // register's address changes nothing.
+  // register's address changes nothing. The reset value 8 must give
+  // RESET_SIGNATURE, which this run printed on the threshold change's RTL
+  // before the metal revision, with 8 written.
   localparam logic [31:0] FROZEN_SIGNATURE = 32'h54ED_1318;
+  localparam logic [31:0] RESET_SIGNATURE = 32'hFBF5_9EA5;
 
   task automatic threshold_signature(input int value);
     bit [31:0] saved_state;
@@ -2625,10 +2645,12 @@
     signature_armed = 1'b0;
     random_state = saved_state;
 
-    $display("threshold %0d: signature %h", value < 0 ? 0 : value, signature);
-    if (signature != FROZEN_SIGNATURE)
-      fail($sformatf("threshold %0d gives signature %h, and the slice without the register %h", value < 0 ? 0 : value,
-        signature, FROZEN_SIGNATURE));
+    $display("threshold %0d: signature %h", value < 0 ? THRESHOLD_RESET : value, signature);
+    if (value >= 0 && value <= 4 && signature != FROZEN_SIGNATURE)
+      fail($sformatf("threshold %0d gives signature %h, and the slice without the register %h", value, signature,
+        FROZEN_SIGNATURE));
+    if ((value < 0 || value == THRESHOLD_RESET) && signature != RESET_SIGNATURE)
+      fail($sformatf("threshold %0d gives signature %h, expected %h", THRESHOLD_RESET, signature, RESET_SIGNATURE));
   endtask
 
   function automatic int splits_total();
@@ -2639,16 +2661,112 @@
     return total;
   endfunction
 
+  // Each slice's lane 0 takes a closed list of n entries while a weight
+  // stream holds every lane, so it holds two words with its pointer at the
+  // third, and the first plan counts n - 16 entries past the boundary. Lane 1
+  // is idle and takes the upper word where the threshold allows.
+  task automatic stalled_probe(input int entries);
+    int token;
+    weight_stream(1, 8'(entries), 48, 4);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      make_token(token, entries, 1'b0, 0, entries - 1);
+      pool_probe[token] = entries - 16;
+      send(token);
+    end
+    wait_quiet();
+  endtask
+
+  // The first transfer after a core reset reads ID, and the weights are loaded again
+  task automatic after_core_reset();
+    @(core_edge_done);
+    while (rst_n !== 1'b1 || core_rise_edges <= 4)
+      @(core_edge_done);
+    set_transfer(0, ID_ADDRESS, 1'b0, '0);
+    ahb_run(1);
+    check_transfer(0, 1'b0);
+    if (xfer_rdata[0] !== ID_VALUE)
+      fail($sformatf("first read after a core reset gives %h", xfer_rdata[0]));
+    recover_core();
+  endtask
+
+  // Threshold writes around core resets, and AHB resets, each followed by
+  // probes of 24 entries (8 past the boundary) and 28 (12 past it)
+  task automatic threshold_resets();
+    int attempts;
+
+    // Unwritten since the reset: 8 withholds the steal of 8 entries and grants
+    // the one of 12, and a written 0 grants both
+    core_reset_pulse(0.3375 * period_ns, 12.0 * period_ns);
+    after_core_reset();
+    stalled_probe(24);
+    stalled_probe(28);
+    set_threshold(-1, 0);
+    stalled_probe(24);
+
+    // A write of 0 still crossing as the core reset asserts. The delays span
+    // the handshake, so the write lands before the reset, lands in the first
+    // cycle of the spine's synchronized reset, or reaches the register file
+    // during the reset and is dropped. The reset value wins in every case.
+    for (int delay = 0; delay < 16; delay++) begin
+      set_transfer(0, BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 1'b1, 32'h0);
+      ahb_post(1);
+      repeat (delay) @(core_edge_done);
+      core_reset_pulse(0.3375 * period_ns, 12.0 * period_ns);
+      wait (ahb_completed == ahb_requested);
+      after_core_reset();
+      stalled_probe(24);
+    end
+
+    // A write of 0 offered from the rise of rst_n on, which gets ERROR until
+    // the register file sees the core out of reset. The first OKAY applies.
+    core_reset_pulse(0.3375 * period_ns, 12.0 * period_ns);
+    @(core_edge_done);
+    while (rst_n !== 1'b1)
+      @(core_edge_done);
+    attempts = 0;
+    do begin
+      set_transfer(0, BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 1'b1, 32'h0);
+      ahb_run(1);
+      attempts++;
+    end while (xfer_error[0] && attempts < 40);
+    if (xfer_error[0])
+      fail("no threshold write was taken after the core reset");
+    wait_not_busy();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      threshold_now[slice] = 0;
+      threshold_low[slice] = 0;
+      threshold_high[slice] = 0;
+    end
+    $display("threshold_resets: the write after the core reset took %0d attempts", attempts);
+    reg_expect(ID_ADDRESS, ID_VALUE);
+    recover_core();
+    stalled_probe(24);
+
+    // An AHB reset keeps a written threshold and the reset value alike
+    ahb_reset_pulse(6.1);
+    stalled_probe(24);
+    core_reset_pulse(0.3375 * period_ns, 12.0 * period_ns);
+    after_core_reset();
+    ahb_reset_pulse(41.0);
+    stalled_probe(24);
+    stalled_probe(28);
+    $display("threshold_resets: %0d probes judged", probe_checks);
+  endtask
+
   task automatic test_threshold();
     int splits_before [SLICES];
     load_tile(0, 0);
     load_tile(1, 0);
     wait_weights();
 
-    // The reset value, and 1 and 4 written, behave as the slice without the register
+    // 0, 1 and 4 written behave as the slice without the register, and the
+    // reset value as 8 written
     threshold_signature(-1);
+    threshold_signature(0);
     threshold_signature(1);
     threshold_signature(4);
+    threshold_signature(THRESHOLD_RESET);
+    threshold_resets();
 
     // At 40 every token of up to 48 nonzero channels stays on one lane, even
     // alone in its slice, while dense tokens alone are still split
diff --git a/tb/zsd_tb_pkg.sv b/tb/zsd_tb_pkg.sv
--- a/tb/zsd_tb_pkg.sv
+++ b/tb/zsd_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [31:0] PAIR_COUNT_ADDRESS = 32'h014;
   localparam logic [31:0] SLICE_WINDOW = 32'h400;
   localparam logic [31:0] BROADCAST_WINDOW = 32'h800;
-  localparam logic [31:0] ID_VALUE = 32'h5A5D_0108;
+  localparam logic [31:0] ID_VALUE = 32'h5A5D_0208;
 
   // Slice configuration addresses
   localparam int CONTROL_ADDRESS = 0;
