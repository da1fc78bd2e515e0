Testbench episodes of the spine's reset repair, at the end of the core_reset and ahb_reset runs: a core reset pulse that no clk edge samples in full traffic, AHB resets against transfers in flight and in the first edges after the rise, and short core resets across the configuration handshake

--- a/tb/stonefish_zsd_tb.sv
+++ b/tb/stonefish_zsd_tb.sv
@@ -979,6 +979,7 @@
     check_weight_write();
     if (checks_armed)
       check_reset_edge();
+    check_after_pulse();
     // Reports are taken before beats, so a first beat taken at the edge that
     // ends the last report in flight counts as taken with nothing in flight
     if (core_zero_window)
@@ -1029,6 +1030,8 @@
     window = ahb_fall_edges >= 3 && (low || ahb_rise_edges <= 3);
     if (window)
       ahb_armed = 1'b1;
+    if (bus_edge())
+      return;
     if (low || window) begin
       ahb_data_phase = 1'b0;
       if (window && ahb_fall_edges >= 4 && hresp !== 1'b0)
@@ -2869,6 +2872,525 @@
       fail("no token was split while the thresholds were 0, so the traffic cannot show a threshold at work");
   endtask
 
+  // Core reset pulses shorter than a clk cycle. From the fourth edge after
+  // the pulse no lane may show anything until a token taken after the reset
+  // issues, and no slice may report a token from before it.
+  bit pulse_watch = 1'b0;
+  bit pulse_quiet = 1'b0;
+  bit pulse_fresh = 1'b0;
+  int pulse_ready_run = 0;
+  int pulse_ready_longest = 0;
+  longint pulse_first_pair = -1;
+
+  function automatic void check_after_pulse();
+    if (!pulse_watch)
+      return;
+    if (act_ready === 1'b0) begin
+      pulse_ready_run++;
+      if (pulse_ready_run > pulse_ready_longest)
+        pulse_ready_longest = pulse_ready_run;
+    end else begin
+      pulse_ready_run = 0;
+    end
+    if (core_fall_edges < 4)
+      return;
+
+    if (pulse_first_pair >= 0)
+      return;
+    for (int lane = 0; lane < ALL_LANES; lane++) begin
+      logic [7:0] value;
+      logic [63:0] weight;
+      logic [3:0] slot;
+      value = mac_value[8*lane +: 8];
+      weight = mac_weight[64*lane +: 64];
+      slot = mac_slot[4*lane +: 4];
+      if ({value, weight, slot} === '0)
+        continue;
+      if (pulse_fresh && value !== 8'd0) begin
+        pulse_first_pair = cycle;
+        break;
+      end
+      if (pulse_quiet)
+        fail($sformatf("lane %0d shows value %h weight %h slot %h %0d edges after the core reset pulse, before any token taken after it issued",
+          lane, value, weight, slot, core_fall_edges));
+      pulse_quiet = 1'b0;
+    end
+    for (int slice = 0; slice < SLICES; slice++) begin
+      logic [7:0] tag;
+      tag = mac_done_tag[8*slice +: 8];
+      if (mac_done_valid[slice] === 1'b0)
+        continue;
+      if (pulse_quiet && ($isunknown(tag) || token_state[tag] != 2)) begin
+        fail($sformatf("slice %0d reports tag %h %0d edges after the core reset pulse, and no token taken since has that tag",
+          slice, tag, core_fall_edges));
+        pulse_quiet = 1'b0;
+      end
+    end
+
+    if (act_valid === 1'b1 && act_ready === 1'b1 && act_data != '0)
+      pulse_fresh = 1'b1;
+  endfunction
+
+  // Twelve dense tokens taken in 24 cycles, then a core reset pulse that
+  // falls after_edge_ns after a clk edge, six cycles after the last beat
+  task automatic pulse_in_traffic(input real after_edge_ns, input real width_ns);
+    longint beats_before;
+    longint first_beat;
+    longint last_beat;
+    clear_status(32'h1);
+    set_steal(-1, 1'b1);
+    beats_before = beats_total;
+    first_beat = -1;
+    for (int index = 0; index < 12; index++)
+      send(token_with(CHANNELS, index % 2 == 1));
+    while (beats_total < beats_before + 24) begin
+      @(core_edge_done);
+      if (first_beat < 0 && beats_total > beats_before)
+        first_beat = cycle;
+    end
+    last_beat = cycle;
+    if (last_beat - first_beat != 23)
+      fail($sformatf("the 24 beats of twelve dense tokens took %0d cycles", last_beat - first_beat + 1));
+
+    repeat (6) @(core_edge_done);
+    #(after_edge_ns);
+    for (int slice = 0; slice < SLICES; slice++)
+      if (mac_value[64*slice +: 64] == '0)
+        fail($sformatf("slice %0d issues nothing as the core reset pulse falls", slice));
+    pulse_quiet = 1'b1;
+    pulse_fresh = 1'b0;
+    pulse_ready_run = 0;
+    pulse_ready_longest = 0;
+    pulse_first_pair = -1;
+    pulse_watch = 1'b1;
+    rst_n = 1'b0;
+    #(width_ns) rst_n = 1'b1;
+
+    recover_core();
+    status_check();
+    send_dense_groups(1);
+    send_burst(16, 40);
+    wait_quiet();
+    pulse_watch = 1'b0;
+    if (pulse_ready_longest < 3)
+      fail($sformatf("act_ready was 0 for only %0d cycles after a core reset pulse", pulse_ready_longest));
+    if (pulse_first_pair < 0)
+      fail("no pair came after a core reset pulse");
+    else
+      $display("core reset pulse %0.3f ns after an edge for %0.3f ns: act_ready 0 for %0d cycles, first pair %0d cycles after the pulse",
+        after_edge_ns, width_ns, pulse_ready_longest, pulse_first_pair - last_beat - 6);
+  endtask
+
+  task automatic test_short_core_reset();
+    real after_edge [5];
+    real width [5];
+    after_edge = '{0.2, 0.1, 0.3, 0.5, period_ns - 0.1};
+    width = '{0.1, 0.05, 0.15, 0.1, 0.2};
+    load_tile(0, 0);
+    load_tile(1, 0);
+    wait_weights();
+    for (int index = 0; index < 5; index++)
+      pulse_in_traffic(after_edge[index], width[index]);
+  endtask
+
+  // Responses around AHB resets, for the runs that set bus_checks. A reset
+  // ends the transfer in progress, hreadyout is 1 and hresp 0 at every edge
+  // while hresetn is low, and every transfer after the rise is followed. Wait
+  // states in the first four edges after the rise are counted, and later ones
+  // are taken only by a write that can be held.
+  bit bus_checks = 1'b0;
+  bit bus_phase = 1'b0;
+  bit bus_error_first = 1'b0;
+  bit bus_phase_held = 1'b0;
+  bit bus_phase_status = 1'b0;
+  int bus_reset_waits = 0;
+  int bus_first_address = -1;
+  int bus_addresses = 0;
+  int bus_done = 0;
+  bit bus_done_error = 1'b0;
+  bit busy_logging = 1'b0;
+  bit busy_log [$];
+
+  always @(negedge hresetn)
+    bus_phase = 1'b0;
+
+  always @(posedge hresetn)
+    bus_first_address = -1;
+
+  function automatic bit bus_edge();
+    if (!bus_checks)
+      return 1'b0;
+    if (hresetn !== 1'b1) begin
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("hreadyout %b and hresp %b at an hclk edge while hresetn is low", hreadyout, hresp));
+      bus_phase = 1'b0;
+      return 1'b1;
+    end
+    if ($isunknown({hreadyout, hresp}))
+      fail("hreadyout or hresp is unknown");
+    if (bus_phase) begin
+      if (hreadyout === 1'b1) begin
+        if (hresp === 1'b1 && !bus_error_first)
+          fail("ERROR response without its first cycle");
+        if (hresp === 1'b0 && bus_error_first)
+          fail("ERROR response ends with hresp 0");
+        if (hresp === 1'b1)
+          ahb_errors_seen++;
+        if (busy_logging && bus_phase_status && hresp === 1'b0)
+          busy_log.push_back(hrdata[BUSY_BIT]);
+        bus_phase = 1'b0;
+        bus_done++;
+        bus_done_error = hresp === 1'b1;
+      end else if (hresp === 1'b1) begin
+        if (bus_error_first)
+          fail("ERROR first cycle repeated");
+        bus_error_first = 1'b1;
+      end else if (bus_error_first) begin
+        fail("wait state after the first ERROR cycle");
+      end else if (ahb_rise_edges <= 4) begin
+        bus_reset_waits++;
+      end else if (!bus_phase_held) begin
+        fail($sformatf("wait state %0d hclk edges after an AHB reset in a transfer that is never held", ahb_rise_edges));
+      end
+    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+      fail($sformatf("hreadyout %b and hresp %b with no transfer, %0d hclk edges after an AHB reset", hreadyout, hresp,
+        ahb_rise_edges));
+    end
+    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
+      bus_phase = 1'b1;
+      bus_error_first = 1'b0;
+      bus_phase_held = hwrite === 1'b1 && held_write(haddr);
+      bus_phase_status = hwrite === 1'b0 && haddr[11:0] == STATUS_ADDRESS[11:0];
+      bus_addresses++;
+      if (bus_first_address < 0)
+        bus_first_address = ahb_rise_edges;
+    end
+    return 1'b1;
+  endfunction
+
+  // Raises hresetn after low_ns and runs the transfers set up in the manager,
+  // the first with its address phase at hclk edge address_edge after the rise
+  task automatic bus_release(input real low_ns, input int address_edge, input int count);
+    int waits_before;
+    waits_before = bus_reset_waits;
+    #(low_ns);
+    wait (ahb_completed == ahb_requested);
+    if (address_edge == 1) begin
+      ahb_post(count, 1'b1);
+      hresetn = 1'b1;
+    end else begin
+      hresetn = 1'b1;
+      repeat (address_edge - 2) @(ahb_edge_done);
+      ahb_post(count);
+    end
+    wait (ahb_completed == ahb_requested);
+    if (xfer_lost)
+      fail("a transfer after an AHB reset was lost");
+    if (bus_first_address != address_edge)
+      fail($sformatf("the first transfer after an AHB reset has its address phase at hclk edge %0d after the rise, not %0d",
+        bus_first_address, address_edge));
+    $display("AHB reset: address phase at hclk edge %0d after the rise, %0d wait states in the first four edges after the rise",
+      address_edge, bus_reset_waits - waits_before);
+  endtask
+
+  // hresetn falls 50 ps into the data phase of a write and stays low for
+  // three hclk cycles, while the manager drives reset_data on hwdata
+  task automatic cut_write(input logic [31:0] address, input logic [31:0] data, input logic [31:0] reset_data);
+    wait_not_busy();
+    set_transfer(0, address, 1'b1, data);
+    ahb_post(1);
+    @(ahb_edge_done);
+    while (!(manager_running && manager_issued == 1))
+      @(ahb_edge_done);
+    #0.05 hresetn = 1'b0;
+    hwdata = reset_data;
+    set_transfer(0, ID_ADDRESS, 1'b0, '0);
+    bus_release(6.0, 1, 1);
+    check_transfer(0, 1'b0);
+    if (xfer_rdata[0] !== ID_VALUE)
+      fail($sformatf("the read of ID after an AHB reset gives %h", xfer_rdata[0]));
+    wait_not_busy();
+  endtask
+
+  // An AHB reset that falls 0.9 ns after an hclk edge and lasts low_ns
+  task automatic bus_reset_at(input real low_ns, input int address_edge, input int count);
+    @(ahb_edge_done);
+    #0.9 hresetn = 1'b0;
+    bus_release(low_ns, address_edge, count);
+  endtask
+
+  // The model's threshold for a broadcast write made outside set_threshold
+  // with nothing in flight
+  function automatic void threshold_written(input int value);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      threshold_now[slice] = value;
+      threshold_low[slice] = value;
+      threshold_high[slice] = value;
+    end
+  endfunction
+
+  task automatic test_ahb_reset_transfers();
+    logic [31:0] status;
+    load_tile(0, 0);
+    load_tile(1, 0);
+    wait_weights();
+    clear_status(32'h1);
+    bus_checks = 1'b1;
+
+    // A threshold write of 127 cut in its data phase, with 0 on hwdata
+    set_threshold(-1, 127);
+    cut_write(BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 32'd127, 32'h0);
+    send_dense_groups(1);
+
+    // A STATUS write of 0 cut in its data phase, with all ones on hwdata
+    core_reset_pulse(0.3375 * period_ns, 4.5 * period_ns);
+    recover_core();
+    cut_write(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFF);
+    status_check();
+    clear_status(32'h1);
+
+    // A pulse inside the first ERROR cycle of a byte read
+    set_transfer(0, STATUS_ADDRESS, 1'b0, '0, 3'd0);
+    ahb_post(1);
+    @(ahb_edge_done);
+    while (!(manager_running && manager_issued == 1))
+      @(ahb_edge_done);
+    #0.7 hresetn = 1'b0;
+    set_transfer(0, ID_ADDRESS, 1'b0, '0);
+    bus_release(0.2, 1, 1);
+    check_transfer(0, 1'b0);
+    if (xfer_rdata[0] !== ID_VALUE)
+      fail($sformatf("the read of ID after an AHB reset inside an ERROR response gives %h", xfer_rdata[0]));
+
+    // Counters copied by a snapshot, then an AHB reset across one edge
+    core_reset_pulse(0.3375 * period_ns, 4.5 * period_ns);
+    recover_core();
+    clear_status(32'h1);
+    while (tokens_since_reset < 5)
+      send_new_alone(16, 1'b0);
+    snapshot_check();
+    reg_expect(TOKEN_COUNT_ADDRESS, 32'd5);
+    @(ahb_edge_done);
+    #1.0 hresetn = 1'b0;
+    set_transfer(0, TOKEN_COUNT_ADDRESS, 1'b0, '0);
+    set_transfer(1, PAIR_COUNT_ADDRESS, 1'b0, '0);
+    bus_release(2.0, 1, 2);
+    check_transfer(0, 1'b0);
+    check_transfer(1, 1'b0);
+    if (xfer_rdata[0] !== 32'h0 || xfer_rdata[1] !== 32'h0)
+      fail($sformatf("TOKEN_COUNT and PAIR_COUNT read %0d and %0d right after an AHB reset", xfer_rdata[0], xfer_rdata[1]));
+
+    // Sizes other than a word in each of the first four edges after the rise.
+    // A byte write of 0 that took effect would let dense tokens split.
+    set_threshold(-1, 127);
+    for (int address_edge = 1; address_edge <= 4; address_edge++) begin
+      wait_not_busy();
+      set_transfer(0, STATUS_ADDRESS, 1'b0, '0, 3'd1);
+      bus_reset_at(5.0, address_edge, 1);
+      check_transfer(0, 1'b1);
+      wait_not_busy();
+      set_transfer(0, BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 1'b1, 32'h0, 3'd0);
+      bus_reset_at(5.0, address_edge, 1);
+      check_transfer(0, 1'b1);
+    end
+    send_dense_groups(1);
+
+    // Window writes and STATUS reads in the first four edges after the rise,
+    // all inside a core reset
+    @(core_edge_done);
+    #(0.3375 * period_ns) rst_n = 1'b0;
+    #40.0;
+    for (int address_edge = 1; address_edge <= 4; address_edge++) begin
+      set_transfer(0, BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 1'b1, 32'h0);
+      bus_reset_at(5.0, address_edge, 1);
+      check_transfer(0, 1'b1);
+      set_transfer(0, STATUS_ADDRESS, 1'b0, '0);
+      bus_reset_at(5.0, address_edge, 1);
+      check_transfer(0, 1'b0);
+      status = xfer_rdata[0];
+      if (status[CORE_IN_RESET_BIT] !== 1'b1)
+        fail($sformatf("STATUS read at hclk edge %0d after an AHB reset inside a core reset gives %h", address_edge, status));
+    end
+    #40.0 rst_n = 1'b1;
+    recover_core();
+    status_check();
+    clear_status(32'h1);
+
+    // A snapshot in the first edge after the rise, and a threshold write
+    // right behind it, which waits for the snapshot's handshake
+    set_threshold(-1, 0);
+    wait_quiet();
+    set_transfer(0, SNAPSHOT_ADDRESS, 1'b1, random32());
+    set_transfer(1, BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS, 1'b1, 32'd127);
+    bus_reset_at(4.0, 1, 2);
+    check_transfer(0, 1'b0);
+    check_transfer(1, 1'b0);
+    if (xfer_waits[1] < 1)
+      fail("the threshold write behind a snapshot after an AHB reset was not held");
+    wait_not_busy();
+    threshold_written(127);
+    reg_expect(TOKEN_COUNT_ADDRESS, 32'(tokens_since_reset));
+    send_dense_groups(1);
+    $display("ahb_reset_transfers: %0d wait states in all in the first four edges after a rise", bus_reset_waits);
+  endtask
+
+  // A window write, or two where the second is held, then a STATUS read in
+  // every hclk cycle. A core reset pulse that one clk edge samples falls
+  // fall_ns after the first write completes, or after the first clk edge
+  // that follows it. BUSY must read 1 after the last write and then 0 for
+  // good.
+  localparam int BUSY_TAIL = 12;
+
+  task automatic drive_read_status();
+    hsel = 1'b1;
+    haddr = STATUS_ADDRESS | alias_bits();
+    htrans = NONSEQ;
+    hwrite = 1'b0;
+    hsize = 3'd2;
+  endtask
+
+  task automatic handshake_pulse(input bit held, input real fall_ns, input bit from_clk_edge);
+    logic [31:0] status;
+    logic [31:0] write_address;
+    int writes;
+    int issued;
+    int addresses_before;
+    int done_before;
+    int first_zero;
+    int polls;
+    bit pulsed;
+    bit last_write_error;
+    real first_done;
+    real last_done;
+    string kind;
+    string start;
+    string response;
+
+    // Core running and no handshake in flight
+    polls = 0;
+    do begin
+      reg_read(STATUS_ADDRESS, status);
+      polls++;
+    end while ((status[CORE_IN_RESET_BIT] !== 1'b0 || status[BUSY_BIT] !== 1'b0) && polls < 40);
+    if (polls >= 40)
+      fail("the core never left reset after a pulse");
+
+    write_address = BROADCAST_WINDOW + 4 * THRESHOLD_ADDRESS;
+    writes = held ? 2 : 1;
+    issued = 0;
+    pulsed = 1'b0;
+    last_write_error = 1'b0;
+    first_zero = -1;
+    busy_log.delete();
+    busy_logging = 1'b1;
+    done_before = bus_done;
+    @(ahb_edge_done);
+    #DRIVE_DELAY;
+    hsel = 1'b1;
+    haddr = write_address | alias_bits();
+    htrans = NONSEQ;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    addresses_before = bus_addresses;
+    forever begin
+      @(ahb_edge_done);
+      if (!pulsed && bus_done > done_before) begin
+        pulsed = 1'b1;
+        first_done = $realtime;
+        fork
+          begin
+            if (from_clk_edge)
+              @(posedge clk);
+            #(fall_ns) rst_n = 1'b0;
+            @(posedge clk);
+            #0.003 rst_n = 1'b1;
+          end
+        join_none
+      end
+      if (bus_done - done_before == writes) begin
+        last_write_error = bus_done_error;
+        last_done = $realtime;
+      end
+      foreach (busy_log[index])
+        if (first_zero < 0 && busy_log[index] == 1'b0)
+          first_zero = index;
+      if ((first_zero >= 0 && busy_log.size() >= first_zero + BUSY_TAIL) || busy_log.size() >= 120) begin
+        #DRIVE_DELAY;
+        drive_idle();
+        break;
+      end
+      if (bus_addresses == addresses_before)
+        continue;
+
+      // The address phase was taken, so its data and the next address follow
+      #DRIVE_DELAY;
+      if (issued == 0)
+        hwdata = 32'd127;
+      else if (issued < writes)
+        hwdata = 32'd0;
+      else
+        hwdata = random32();
+      issued++;
+      addresses_before = bus_addresses;
+      if (issued < writes)
+        haddr = write_address | alias_bits();
+      else
+        drive_read_status();
+    end
+    repeat (2) @(ahb_edge_done);
+    busy_logging = 1'b0;
+
+    // Strings set apart, because one simulator pads a choice of two literals
+    kind = "one write";
+    if (held)
+      kind = "held write";
+    start = "the write";
+    if (from_clk_edge)
+      start = "the first clk edge after the write";
+    response = "OKAY";
+    if (last_write_error)
+      response = "ERROR";
+    $display("handshake_reset: %s, core reset %0.3f ns after %s, last write %s %0.1f ns after the first, BUSY 1 in %0d reads",
+      kind, fall_ns, start, response, last_done - first_done, first_zero);
+
+    if (first_zero < 0)
+      fail($sformatf("STATUS.BUSY still reads 1 %0d reads after a window write", busy_log.size()));
+    else if (!last_write_error && busy_log[0] !== 1'b1)
+      fail("the first STATUS read after a window write shows BUSY 0");
+    for (int index = first_zero + 1; index < busy_log.size(); index++) begin
+      if (busy_log[index] == 1'b1) begin
+        fail($sformatf("STATUS.BUSY reads 1 again %0d reads after it read 0, with no write between (core reset %0.3f ns after %s)",
+          index - first_zero, fall_ns, start));
+        break;
+      end
+    end
+  endtask
+
+  task automatic test_handshake_reset();
+    real scale;
+    scale = period_ns / 0.8;
+    load_tile(0, 0);
+    load_tile(1, 0);
+    wait_weights();
+    bus_checks = 1'b1;
+
+    // rst_n falls 2.0 ns after the first clk edge that follows the write,
+    // and the fourth clk edge after the write samples it low
+    handshake_pulse(1'b0, 2.0 * scale, 1'b1);
+    for (int step = 0; step < 12; step++)
+      handshake_pulse(1'b0, (0.136 + 0.65 * step) * scale, 1'b0);
+    for (int step = 0; step < 12; step++)
+      handshake_pulse(1'b1, (0.136 + 2.0 * step) * scale, 1'b0);
+
+    recover_core();
+    set_threshold(-1, 0);
+    status_check();
+    clear_status(32'h1);
+    send_dense_groups(1);
+    send_burst(16, 40);
+    wait_quiet();
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2904,8 +3426,15 @@
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
-      "core_reset": test_core_reset();
-      "ahb_reset": test_ahb_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_short_core_reset();
+        test_handshake_reset();
+      end
+      "ahb_reset": begin
+        test_ahb_reset();
+        test_ahb_reset_transfers();
+      end
       "regs": test_regs();
       "steal": test_steal();
       "claim_push": test_claim_push();
