Testbench runs of the steal threshold, the late change, and the bench lists that run them

diff --git a/tb/stonefish_zsd_tb.sv b/tb/stonefish_zsd_tb.sv
--- a/tb/stonefish_zsd_tb.sv
+++ b/tb/stonefish_zsd_tb.sv
@@ -215,6 +215,22 @@
   bit expect_proto_err = 1'b0;
   bit steal_en [SLICES];
   longint steal_known_since [SLICES];
+
+  // Steal thresholds as last written. While a write crosses, threshold_low
+  // and threshold_high hold the old and the new value, and every token keeps
+  // the least and the greatest value that was in force since its first beat.
+  int threshold_now [SLICES];
+  int threshold_low [SLICES];
+  int threshold_high [SLICES];
+  int token_threshold_low [TAGS][SLICES];
+  int token_threshold_high [TAGS][SLICES];
+  int one_lane_checks [SLICES];
+  int split_tokens [SLICES];
+
+  // Signature of every pair and report, in cycles from its start
+  bit signature_armed = 1'b0;
+  longint signature_start;
+  bit [31:0] signature;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   longint measure_from = NEVER;
@@ -353,6 +369,10 @@
       if (latency_armed && latency_beat < 0)
         latency_beat = cycle;
       token_deal[tag] = tokens_in_flight == 0 && deal_known ? deal_next : -1;
+      for (int slice = 0; slice < SLICES; slice++) begin
+        token_threshold_low[tag][slice] = threshold_low[slice];
+        token_threshold_high[tag][slice] = threshold_high[slice];
+      end
       deal_latest = tag;
       deal_latest_open = 1'b1;
       deal_known = 1'b0;
@@ -408,6 +428,11 @@
     return 1'b0;
   endfunction
 
+  function automatic void signature_add(input logic [127:0] item);
+    for (int index = 0; index < 4; index++)
+      signature = (signature ^ item[32*index +: 32]) * 32'h0100_0193;
+  endfunction
+
   // Pairs, collected by slice and slot until the slot's done report
 
   function automatic void clear_set(input int slice, input int slot);
@@ -457,6 +482,8 @@
       end
       pair_last[slice][slot] = cycle;
       pair_lanes[slice][slot][lane % LANES] = 1'b1;
+      if (signature_armed)
+        signature_add({32'(cycle - signature_start), 8'(lane), value, weight, 4'(slot), 12'h0});
     end
   endfunction
 
@@ -603,12 +630,35 @@
         if (lanes_used != 1)
           fail($sformatf("tag %0d used %0d lanes of slice %0d with STEAL_EN 0", tag, lanes_used, slice));
       end else if (token_spread[tag]) begin
+        // The first plan of a dense token alone in its slice counts 108 entries
         spread_checks[slice]++;
-        if (lanes_used < 2)
-          fail($sformatf("tag %0d stayed on one lane of slice %0d with STEAL_EN 1 and no other work", tag, slice));
+        if (token_threshold_high[tag][slice] <= 107 && lanes_used < 2)
+          fail($sformatf("tag %0d stayed on one lane of slice %0d with STEAL_EN 1, threshold %0d and no other work", tag, slice,
+            token_threshold_high[tag][slice]));
+        if (token_threshold_low[tag][slice] >= 108 && lanes_used != 1)
+          fail($sformatf("dense tag %0d used %0d lanes of slice %0d with threshold %0d", tag, lanes_used, slice,
+            token_threshold_low[tag][slice]));
+      end
+    end
+
+    // A plan never counts more than n - 8 entries of a list of n, so a token
+    // of up to max(T, 4) + 8 nonzero channels is never split
+    if (lanes_used > 1)
+      split_tokens[slice]++;
+    if (pair_count[slice][slot] > 0) begin
+      int bound;
+      bound = token_threshold_low[tag][slice] > 4 ? token_threshold_low[tag][slice] : 4;
+      if (token_nonzeros[tag] <= bound + 8) begin
+        one_lane_checks[slice]++;
+        if (lanes_used != 1)
+          fail($sformatf("tag %0d of %0d nonzero channels used %0d lanes of slice %0d with threshold %0d", tag,
+            token_nonzeros[tag], lanes_used, slice, token_threshold_low[tag][slice]));
       end
     end
 
+    if (signature_armed)
+      signature_add({32'(cycle - signature_start), 8'(slice), 4'(slot), tag, 76'h0});
+
     if (order_check && pair_count[slice][slot] > 0)
       check_order(slice, slot, tag);
     check_report_delay(slice, slot, tag);
@@ -717,6 +767,9 @@
     for (int slice = 0; slice < SLICES; slice++) begin
       steal_en[slice] = 1'b1;
       steal_known_since[slice] = cycle;
+      threshold_now[slice] = 0;
+      threshold_low[slice] = 0;
+      threshold_high[slice] = 0;
     end
     pairs_since_reset = 0;
     tokens_since_reset = 0;
@@ -1250,6 +1303,35 @@
     end
   endtask
 
+  task automatic do_set_threshold(input int slice, input int value);
+    logic [31:0] address;
+    address = (slice < 0 ? BROADCAST_WINDOW : SLICE_WINDOW + 32'h100 * slice) + 4 * THRESHOLD_ADDRESS;
+    for (int index = 0; index < SLICES; index++) begin
+      if (slice < 0 || index == slice) begin
+        threshold_low[index] = value < threshold_now[index] ? value : threshold_now[index];
+        threshold_high[index] = value > threshold_now[index] ? value : threshold_now[index];
+        for (int tag = 0; tag < TAGS; tag++) begin
+          if (token_state[tag] != 0) begin
+            if (value < token_threshold_low[tag][index])
+              token_threshold_low[tag][index] = value;
+            if (value > token_threshold_high[tag][index])
+              token_threshold_high[tag][index] = value;
+          end
+        end
+      end
+    end
+    // Bits 15:7 of the register are ignored
+    do_reg_write(address, (random32() & 32'hFFFF_FF80) | 32'(value));
+    do_wait_not_busy();
+    for (int index = 0; index < SLICES; index++) begin
+      if (slice < 0 || index == slice) begin
+        threshold_now[index] = value;
+        threshold_low[index] = value;
+        threshold_high[index] = value;
+      end
+    end
+  endtask
+
   // Sequences
 
   task automatic do_wait_ready();
@@ -1393,6 +1475,7 @@
     COMMAND_RECOVER,
     COMMAND_DENSE,
     COMMAND_ALONE,
+    COMMAND_THRESHOLD,
     COMMAND_TOKEN
   } command_t;
 
@@ -1429,6 +1512,7 @@
         COMMAND_RECOVER: do_recover_core();
         COMMAND_DENSE: do_send_dense_groups(command_number);
         COMMAND_ALONE: do_send_alone(command_token);
+        COMMAND_THRESHOLD: do_set_threshold(command_number, command_first);
         default: command_token = token_with(command_number, command_flag, command_first, command_last);
       endcase
       command_completed++;
@@ -1490,6 +1574,12 @@
     run_command(COMMAND_STEAL);
   endtask
 
+  task automatic set_threshold(input int slice, input int value);
+    command_number = slice;
+    command_first = value;
+    run_command(COMMAND_THRESHOLD);
+  endtask
+
   task automatic wait_quiet(input int limit = 6000);
     command_number = limit;
     run_command(COMMAND_QUIET);
@@ -2498,6 +2588,169 @@
     repeat (300) @(core_edge_done);
   endtask
 
+  // A threshold of 0 to 4 leaves a slice as it was, cycle for cycle. The
+  // same traffic after a core reset must give FROZEN_SIGNATURE, which this
+  // run printed on the frozen slice RTL under rtl/, where a write to the
+  // register's address changes nothing.
+  localparam logic [31:0] FROZEN_SIGNATURE = 32'h54ED_1318;
+
+  task automatic threshold_signature(input int value);
+    bit [31:0] saved_state;
+    core_reset_pulse(0.3, 4.0);
+    recover_core();
+    if (value >= 0)
+      set_threshold(-1, value);
+    wait_quiet();
+
+    saved_state = random_state;
+    random_state = 32'h6B43_A9B5;
+    next_tag = 8'd0;
+    signature = 32'h811C_9DC5;
+    signature_start = cycle;
+    signature_armed = 1'b1;
+    // Tokens alone in their slice, around the shortest list that is split
+    for (int nonzeros = 21; nonzeros <= 29; nonzeros++)
+      send_new_alone(nonzeros, nonzeros % 2 == 1);
+    send_dense_groups(2);
+    send_burst(16, 64);
+    wait_quiet();
+    send_burst(24, 8);
+    send_burst(8, 128);
+    wait_quiet();
+    random_nonzeros = -1;
+    random_tile = 2;
+    random_traffic = 1'b1;
+    repeat (300) @(core_edge_done);
+    wait_quiet();
+    signature_armed = 1'b0;
+    random_state = saved_state;
+
+    $display("threshold %0d: signature %h", value < 0 ? 0 : value, signature);
+    if (signature != FROZEN_SIGNATURE)
+      fail($sformatf("threshold %0d gives signature %h, and the slice without the register %h", value < 0 ? 0 : value,
+        signature, FROZEN_SIGNATURE));
+  endtask
+
+  function automatic int splits_total();
+    int total;
+    total = 0;
+    for (int slice = 0; slice < SLICES; slice++)
+      total += split_tokens[slice];
+    return total;
+  endfunction
+
+  task automatic test_threshold();
+    int splits_before [SLICES];
+    load_tile(0, 0);
+    load_tile(1, 0);
+    wait_weights();
+
+    // The reset value, and 1 and 4 written, behave as the slice without the register
+    threshold_signature(-1);
+    threshold_signature(1);
+    threshold_signature(4);
+
+    // At 40 every token of up to 48 nonzero channels stays on one lane, even
+    // alone in its slice, while dense tokens alone are still split
+    set_threshold(-1, 40);
+    for (int nonzeros = 28; nonzeros <= 48; nonzeros += 4)
+      send_new_alone(nonzeros, nonzeros % 8 == 4);
+    send_dense_groups(2);
+    random_nonzeros = -1;
+    random_tile = 2;
+    gap_percent = 40;
+    random_traffic = 1'b1;
+    repeat (400) @(core_edge_done);
+    wait_quiet();
+    gap_percent = 0;
+
+    // Either side of the 108 entries that the first plan of a dense token counts
+    set_threshold(-1, 107);
+    send_dense_groups(2);
+    set_threshold(-1, 108);
+    send_dense_groups(2);
+
+    // At 127 no list is stolen from
+    set_threshold(-1, 127);
+    for (int slice = 0; slice < SLICES; slice++)
+      splits_before[slice] = split_tokens[slice];
+    send_dense_groups(2);
+    send_burst(16, 128);
+    wait_quiet();
+    gap_percent = 40;
+    random_traffic = 1'b1;
+    repeat (400) @(core_edge_done);
+    wait_quiet();
+    gap_percent = 0;
+    if (splits_total() != splits_before[0] + splits_before[1] + splits_before[2] + splits_before[3])
+      fail("a token was split with the threshold at 127");
+
+    // A threshold for each slice through its own window. Writes to CONTROL and
+    // to an address without a register leave the thresholds as they are.
+    set_threshold(0, 0);
+    set_threshold(1, 40);
+    set_threshold(2, 108);
+    set_threshold(3, 127);
+    reg_write(BROADCAST_WINDOW + 4 * CONTROL_ADDRESS, 32'h0001);
+    reg_write(BROADCAST_WINDOW + 4 * 2, 32'h0000);
+    reg_write(BROADCAST_WINDOW + 4 * 3, 32'h0000);
+    reg_write(BROADCAST_WINDOW + 4 * 33, 32'h0000);
+    wait_not_busy();
+    for (int slice = 0; slice < SLICES; slice++)
+      splits_before[slice] = split_tokens[slice];
+    send_dense_groups(3);
+    for (int group = 0; group < 3; group++) begin
+      for (int index = 0; index < SLICES; index++)
+        send_new(32 + 8 * group, 1'b0);
+      wait_quiet();
+    end
+    for (int slice = 0; slice < SLICES; slice++)
+      $display("threshold %0d in slice %0d: %0d tokens split", threshold_now[slice], slice,
+        split_tokens[slice] - splits_before[slice]);
+    if (split_tokens[0] == splits_before[0] || split_tokens[1] == splits_before[1])
+      fail("slices 0 and 1 split no dense token alone with thresholds 0 and 40");
+    if (split_tokens[2] != splits_before[2] || split_tokens[3] != splits_before[3])
+      fail("slices 2 and 3 split a token with thresholds 108 and 127");
+    set_threshold(-1, 0);
+  endtask
+
+  // Thresholds written through both windows while random traffic runs
+  task automatic test_threshold_traffic();
+    int value [8];
+    int target [8];
+    int splits_before;
+    int splits_open;
+    value = '{127, 0, 60, 127, 20, 127, 90, 0};
+    target = '{-1, -1, 1, -1, 2, 3, -1, -1};
+    load_tile(0, 0);
+    load_tile(1, 0);
+    wait_weights();
+    random_nonzeros = -1;
+    random_tile = 2;
+    gap_percent = 40;
+    random_traffic = 1'b1;
+    splits_open = 0;
+    for (int index = 0; index < 8; index++) begin
+      bit all_open;
+      all_open = 1'b1;
+      for (int slice = 0; slice < SLICES; slice++)
+        if (threshold_now[slice] != 0)
+          all_open = 1'b0;
+      splits_before = splits_total();
+      repeat (300) @(core_edge_done);
+      if (all_open)
+        splits_open += splits_total() - splits_before;
+      set_threshold(target[index], value[index]);
+    end
+    repeat (300) @(core_edge_done);
+    wait_quiet();
+    gap_percent = 0;
+    $display("threshold_traffic: %0d tokens split while every threshold was 0, %0d one-lane bounds judged", splits_open,
+      one_lane_checks[0] + one_lane_checks[1] + one_lane_checks[2] + one_lane_checks[3]);
+    if (splits_open == 0)
+      fail("no token was split while the thresholds were 0, so the traffic cannot show a threshold at work");
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2542,6 +2795,8 @@
       "done_burst": test_done_burst();
       "ring_full": test_ring_full();
       "weight_load": test_weight_load();
+      "threshold": test_threshold();
+      "threshold_traffic": test_threshold_traffic();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tb/zsd_tb_pkg.sv b/tb/zsd_tb_pkg.sv
index f970c2b..ffcdb6d 100644
--- a/tb/zsd_tb_pkg.sv
+++ b/tb/zsd_tb_pkg.sv
@@ -21,6 +21,10 @@ package zsd_tb_pkg;
   localparam logic [31:0] BROADCAST_WINDOW = 32'h800;
   localparam logic [31:0] ID_VALUE = 32'h5A5D_0108;
 
+  // Slice configuration addresses
+  localparam int CONTROL_ADDRESS = 0;
+  localparam int THRESHOLD_ADDRESS = 1;
+
   localparam int CORE_RESET_BIT = 0;
   localparam int PROTO_ERR_BIT = 1;
   localparam int CORE_IN_RESET_BIT = 2;
--- a/design.json
+++ b/design.json
@@ -74,7 +74,9 @@
       "+test=zeros",
       "+test=done_burst",
       "+test=ring_full",
-      "+test=weight_load"
+      "+test=weight_load",
+      "+test=threshold",
+      "+test=threshold_traffic"
     ],
     "timescale": "1ns/1ps"
   },
--- a/designs/zsd_slice.json
+++ b/designs/zsd_slice.json
@@ -63,7 +63,9 @@
       "+test=zeros",
       "+test=done_burst",
       "+test=ring_full",
-      "+test=weight_load"
+      "+test=weight_load",
+      "+test=threshold",
+      "+test=threshold_traffic"
     ],
     "timescale": "1ns/1ps"
   },
