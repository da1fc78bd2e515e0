// Self-checking testbench of the Stonefish-ZSD top level
module stonefish_zsd_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import zsd_tb_pkg::*;

  // Clocks and resets

  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A phase of 0.37 ns keeps every hclk edge off every clk edge
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // Design ports

  logic act_valid = 1'b0;
  logic act_ready;
  logic [511:0] act_data = '0;
  logic [7:0] act_tag = '0;
  logic act_tile = 1'b0;
  logic act_last = 1'b0;
  logic wgt_valid = 1'b0;
  logic [7:0] wgt_addr = '0;
  logic [63:0] wgt_data = '0;
  logic [255:0] mac_value;
  logic [2047:0] mac_weight;
  logic [127:0] mac_slot;
  logic [3:0] mac_done_valid;
  logic [15:0] mac_done_slot;
  logic [31:0] mac_done_tag;
  logic hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic hready_low = 1'b0;
  wire hready = hready_low ? 1'b0 : hreadyout;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // The design sees every input 0.1 ns after the bench sets it at an edge, so a
  // clock that reaches its registers through extra assignments cannot race with them
  localparam real DRIVE_DELAY = 0.1;
  wire act_valid_in;
  wire [511:0] act_data_in;
  wire [7:0] act_tag_in;
  wire act_tile_in;
  wire act_last_in;
  wire wgt_valid_in;
  wire [7:0] wgt_addr_in;
  wire [63:0] wgt_data_in;
  wire hsel_in;
  wire [31:0] haddr_in;
  wire [1:0] htrans_in;
  wire hwrite_in;
  wire [2:0] hsize_in;
  wire [2:0] hburst_in;
  wire [3:0] hprot_in;
  wire [31:0] hwdata_in;
  wire hready_in;
  assign #DRIVE_DELAY act_valid_in = act_valid;
  assign #DRIVE_DELAY act_data_in = act_data;
  assign #DRIVE_DELAY act_tag_in = act_tag;
  assign #DRIVE_DELAY act_tile_in = act_tile;
  assign #DRIVE_DELAY act_last_in = act_last;
  assign #DRIVE_DELAY wgt_valid_in = wgt_valid;
  assign #DRIVE_DELAY wgt_addr_in = wgt_addr;
  assign #DRIVE_DELAY wgt_data_in = wgt_data;
  assign #DRIVE_DELAY hsel_in = hsel;
  assign #DRIVE_DELAY haddr_in = haddr;
  assign #DRIVE_DELAY htrans_in = htrans;
  assign #DRIVE_DELAY hwrite_in = hwrite;
  assign #DRIVE_DELAY hsize_in = hsize;
  assign #DRIVE_DELAY hburst_in = hburst;
  assign #DRIVE_DELAY hprot_in = hprot;
  assign #DRIVE_DELAY hwdata_in = hwdata;
  assign #DRIVE_DELAY hready_in = hready;

  stonefish_zsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .act_valid(act_valid_in),
    .act_ready(act_ready),
    .act_data(act_data_in),
    .act_tag(act_tag_in),
    .act_tile(act_tile_in),
    .act_last(act_last_in),
    .wgt_valid(wgt_valid_in),
    .wgt_addr(wgt_addr_in),
    .wgt_data(wgt_data_in),
    .mac_value(mac_value),
    .mac_weight(mac_weight),
    .mac_slot(mac_slot),
    .mac_done_valid(mac_done_valid),
    .mac_done_slot(mac_done_slot),
    .mac_done_tag(mac_done_tag),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel_in),
    .haddr(haddr_in),
    .htrans(htrans_in),
    .hwrite(hwrite_in),
    .hsize(hsize_in),
    .hburst(hburst_in),
    .hprot(hprot_in),
    .hwdata(hwdata_in),
    .hready(hready_in),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures

  longint cycle = 0;
  int errors = 0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL cycle %0d at %0t: %s", cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  // Random numbers, the same sequence in every simulator

  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [7:0] random_nonzero_byte();
    return 8'(1 + random_below(255));
  endfunction

  // Scoreboard state

  bit [1:0] token_state [TAGS];
  logic [1023:0] token_values [TAGS];
  bit token_tile [TAGS];
  longint token_first [TAGS];
  logic [63:0] token_rows [TAGS][CHANNELS];
  int token_nonzeros [TAGS];
  bit token_spread [TAGS];
  bit tag_busy [TAGS];
  int tokens_in_flight = 0;

  bit pair_seen [SLICES][SLOTS][CHANNELS];
  logic [7:0] pair_value [SLICES][SLOTS][CHANNELS];
  logic [63:0] pair_weight [SLICES][SLOTS][CHANNELS];
  int pair_count [SLICES][SLOTS];
  longint pair_last [SLICES][SLOTS];
  bit [LANES-1:0] pair_lanes [SLICES][SLOTS];

  logic [63:0] weight_table [ROWS];
  bit weight_valid [ROWS];
  longint weight_written [ROWS];

  longint pairs_total = 0;
  longint beats_total = 0;
  longint tokens_total = 0;
  longint tokens_done = 0;
  longint tokens_lost = 0;
  longint pairs_since_reset = 0;
  longint tokens_since_reset = 0;
  longint stall_cycles = 0;
  longint work_in_ahb_reset = 0;
  longint last_progress = 0;
  int done_per_slice [SLICES];
  int zero_done_per_slice [SLICES];
  int single_lane_checks [SLICES];
  int spread_checks [SLICES];
  int done_run [SLICES];
  int longest_done_run = 0;
  int core_resets_seen = 0;

  bit expect_core_reset = 1'b1;
  bit expect_proto_err = 1'b0;
  bit steal_en [SLICES];
  longint steal_known_since [SLICES];
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint measure_from = NEVER;
  longint measure_to = NEVER;
  longint measure_pairs = 0;
  bit latency_armed = 1'b0;
  longint latency_beat = -1;
  longint latency_pair = -1;
  bit order_check = 1'b0;
  localparam int RECENT = 32;
  longint recent_first [SLICES][RECENT];
  longint recent_last [SLICES][RECENT];
  bit recent_single [SLICES][RECENT];
  int recent_next [SLICES];
  int order_ties = 0;

  // A token taken while no other is in flight goes to the slice after the
  // one that took the token before it. With a token in flight the interface
  // leaves the choice free, and only the whole token's pairs and report
  // coming from one slice are judged.
  int token_deal [TAGS];
  int deal_next = 0;
  bit deal_known = 1'b1;
  logic [7:0] deal_latest;
  bit deal_latest_open = 1'b0;
  int deal_checks = 0;

  // Reports of each slice over the last cycles, with the first-beat cycle of
  // the token reported
  localparam int REPORT_DELAY = 1;
  localparam int HISTORY = 32;
  longint history_cycle [SLICES][HISTORY];
  longint history_first [SLICES][HISTORY];
  int delay_checks = 0;
  int delay_waits = 0;
  longint delay_shortest = 1000;

  // Core reset windows, counted in clk edges after each edge of rst_n

  int core_fall_edges = 1000;
  int core_rise_edges = 1000;
  bit core_low;
  bit core_window = 1'b0;
  bit core_zero_window = 1'b0;
  bit core_window_before = 1'b0;
  bit core_ready_seen = 1'b0;
  bit core_wait_ready = 1'b0;
  bit checks_armed = 1'b0;
  bit beat_second = 1'b0;
  logic [7:0] beat_tag;
  bit reset_edge_pending = 1'b0;
  int previous_pairs = 0;
  logic previous_ready = 1'b0;
  longint last_weight_write = -1000;
  int reset_edge_checks = 0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    reset_edge_pending = 1'b1;
  end
  always @(posedge rst_n) core_rise_edges = 0;

  // Stimulus state

  localparam int POOL = 512;
  logic [1023:0] pool_values [POOL];
  bit pool_tile [POOL];
  int pool_pre_gap [POOL];
  int pool_beat_gap [POOL];
  bit pool_last_on_first [POOL];
  bit pool_last_off_second [POOL];
  bit pool_spread [POOL];
  int pool_next = 0;
  int token_queue [$];
  weight_write_t weight_queue [$];
  bit random_traffic = 1'b0;
  int random_nonzeros = 64;
  int random_tile = 0;
  int zero_percent = 0;
  bit tail_nonzero = 1'b0;
  int short_percent = 0;
  int gap_percent = 0;
  bit change_waiting = 1'b0;
  bit driver_busy = 1'b0;
  bit driver_random = 1'b0;
  bit driver_second = 1'b0;
  bit driver_reset_offer = 1'b0;
  int driver_gap = 0;
  int driver_token;
  logic [7:0] driver_tag;
  logic [7:0] next_tag = 8'd0;

  // Weight writes

  function automatic void check_weight_write();
    logic [7:0] row;
    if (wgt_valid !== 1'b1)
      return;
    last_weight_write = cycle;
    if (core_window)
      return;
    row = wgt_addr;
    weight_table[row] = wgt_data;
    weight_written[row] = cycle;
    weight_valid[row] = core_ready_seen;
    last_progress = cycle;
  endfunction

  function automatic bit tile_loaded(input bit tile);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!weight_valid[{tile, 7'(channel)}])
        return 1'b0;
    return 1'b1;
  endfunction

  // Activation beats

  function automatic void record_beat();
    logic [7:0] tag;
    beats_total++;
    last_progress = cycle;
    if (hresetn !== 1'b1)
      work_in_ahb_reset++;
    if (!beat_second) begin
      tag = act_tag;
      if (token_state[tag] != 0)
        fail($sformatf("bench reused tag %0d while it is in flight", tag));
      token_state[tag] = 1;
      token_values[tag] = {512'b0, act_data};
      token_tile[tag] = act_tile;
      token_first[tag] = cycle;
      for (int channel = 0; channel < CHANNELS; channel++)
        token_rows[tag][channel] = weight_table[{act_tile, 7'(channel)}];
      if (act_last !== 1'b0)
        expect_proto_err = 1'b1;
      if (latency_armed && latency_beat < 0)
        latency_beat = cycle;
      token_deal[tag] = tokens_in_flight == 0 && deal_known ? deal_next : -1;
      deal_latest = tag;
      deal_latest_open = 1'b1;
      deal_known = 1'b0;
      tokens_in_flight++;
      beat_tag = tag;
      beat_second = 1'b1;
    end else begin
      tag = beat_tag;
      token_values[tag][1023:512] = act_data;
      token_state[tag] = 2;
      token_nonzeros[tag] = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (token_values[tag][8*channel +: 8] != 0) begin
          token_nonzeros[tag]++;
          if (!weight_valid[{token_tile[tag], 7'(channel)}])
            fail($sformatf("bench sent tag %0d on a weight row that is not loaded", tag));
        end
      end
      if (act_last !== 1'b1)
        expect_proto_err = 1'b1;
      tokens_total++;
      tokens_since_reset++;
      beat_second = 1'b0;
    end
  endfunction

  function automatic bit check_ingress();
    if (core_window) begin
      if (act_ready !== 1'b0)
        fail("act_ready is not 0 while the core is in reset");
      return 1'b0;
    end
    if (!checks_armed)
      return 1'b0;
    if ($isunknown(act_ready)) begin
      fail("act_ready is unknown");
      return 1'b0;
    end
    if (act_ready === 1'b1) begin
      core_ready_seen = 1'b1;
      core_wait_ready = 1'b0;
    end else if (act_valid === 1'b1) begin
      stall_cycles++;
    end
    if (core_wait_ready && !core_low && core_rise_edges > 12) begin
      fail("act_ready is still 0 twelve edges after the core reset ended");
      core_wait_ready = 1'b0;
    end
    if (act_valid === 1'b1 && act_ready === 1'b1) begin
      record_beat();
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pairs, collected by slice and slot until the slot's done report

  function automatic void clear_set(input int slice, input int slot);
    for (int channel = 0; channel < CHANNELS; channel++)
      pair_seen[slice][slot][channel] = 1'b0;
    pair_count[slice][slot] = 0;
    pair_lanes[slice][slot] = '0;
  endfunction

  function automatic void check_pairs();
    for (int lane = 0; lane < ALL_LANES; lane++) begin
      logic [7:0] value;
      logic [63:0] weight;
      logic [3:0] slot;
      int slice;
      int channel;
      value = mac_value[8*lane +: 8];
      weight = mac_weight[64*lane +: 64];
      slot = mac_slot[4*lane +: 4];
      if ($isunknown({value, weight, slot})) begin
        fail($sformatf("lane %0d has unknown bits", lane));
        continue;
      end
      if (value == 0) begin
        if (weight != 0 || slot != 0)
          fail($sformatf("idle lane %0d shows weight %h slot %0d", lane, weight, slot));
        continue;
      end
      slice = lane / LANES;
      channel = weight[62:56];
      if (hresetn !== 1'b1)
        work_in_ahb_reset++;
      pairs_total++;
      pairs_since_reset++;
      last_progress = cycle;
      if (cycle >= measure_from && cycle < measure_to)
        measure_pairs++;
      if (latency_armed && latency_beat >= 0 && latency_pair < 0)
        latency_pair = cycle;
      if (pair_seen[slice][slot][channel]) begin
        fail($sformatf("lane %0d issues channel %0d of slot %0d of slice %0d a second time", lane, channel, slot, slice));
      end else begin
        pair_seen[slice][slot][channel] = 1'b1;
        pair_value[slice][slot][channel] = value;
        pair_weight[slice][slot][channel] = weight;
        pair_count[slice][slot]++;
      end
      pair_last[slice][slot] = cycle;
      pair_lanes[slice][slot][lane % LANES] = 1'b1;
    end
  endfunction

  // Done reports

  function automatic bit weight_matches(input logic [7:0] tag, input int channel, input logic [63:0] weight);
    logic [7:0] row;
    row = {token_tile[tag], 7'(channel)};
    if (weight === token_rows[tag][channel])
      return 1'b1;
    return weight_written[row] > token_first[tag] && weight === weight_table[row];
  endfunction

  function automatic void clear_recent();
    for (int slice = 0; slice < SLICES; slice++) begin
      recent_next[slice] = 0;
      for (int index = 0; index < RECENT; index++)
        recent_last[slice][index] = -1;
    end
  endfunction

  // Used where every token is closed before its last pair, so a token is
  // complete with its last pair. A younger token reported before an older one
  // must have had its last pair later. The specification fixes no delay from
  // last pair to report, so only ties of single-lane tokens are judged
  // exactly and other tokens with a margin of three cycles.
  function automatic void check_order(input int slice, input int slot, input logic [7:0] tag);
    bit single;
    longint last;
    single = $countones(pair_lanes[slice][slot]) == 1;
    last = pair_last[slice][slot];
    for (int index = 0; index < RECENT; index++) begin
      if (recent_last[slice][index] < 0)
        continue;
      if (recent_last[slice][index] == last && single && recent_single[slice][index])
        order_ties++;
      if (recent_first[slice][index] < token_first[tag])
        continue;
      if (recent_last[slice][index] == last && single && recent_single[slice][index])
        fail($sformatf("slice %0d reported a younger token before tag %0d, whose last pair came in the same cycle", slice, tag));
      else if (recent_last[slice][index] >= last + 3)
        fail($sformatf("slice %0d reported a younger token before tag %0d, whose last pair came %0d cycles earlier", slice, tag,
          recent_last[slice][index] - last));
    end
    recent_first[slice][recent_next[slice]] = token_first[tag];
    recent_last[slice][recent_next[slice]] = last;
    recent_single[slice][recent_next[slice]] = single;
    recent_next[slice] = (recent_next[slice] + 1) % RECENT;
  endfunction

  // A token with a nonzero channel in block 7 completes with its last pair.
  // It is reported REPORT_DELAY cycles later, or, while older tokens of its
  // slice are reported, in the first cycle left free by them. Any other token
  // also waits for its empty last block to pass through the slice, which the
  // ports do not show, so the interface leaves its report free within 1 to 16
  // cycles of its last pair. Such a token is judged by that window, and it
  // must never be reported while an older token that ends in block 7 waits.
  function automatic void check_report_delay(input int slice, input int slot, input logic [7:0] tag);
    longint due;
    if (pair_count[slice][slot] == 0 || token_values[tag][1023:896] == 0)
      return;
    if (cycle - pair_last[slice][slot] < delay_shortest)
      delay_shortest = cycle - pair_last[slice][slot];
    due = pair_last[slice][slot] + REPORT_DELAY;
    delay_checks++;
    if (cycle < due) begin
      fail($sformatf("slice %0d reports tag %0d %0d cycles after its last pair, fewer than %0d", slice, tag,
        cycle - pair_last[slice][slot], REPORT_DELAY));
      return;
    end
    if (cycle > due)
      delay_waits++;
    // A report this late has already failed the bound of 16 cycles
    if (cycle - due >= HISTORY)
      return;
    for (longint waited = due; waited < cycle; waited++) begin
      int index;
      index = int'(waited % HISTORY);
      if (history_cycle[slice][index] != waited) begin
        fail($sformatf("slice %0d reports tag %0d %0d cycles after its last pair with no report in cycle %0d", slice, tag,
          cycle - pair_last[slice][slot], waited));
        return;
      end
      if (history_first[slice][index] >= token_first[tag]) begin
        fail($sformatf("slice %0d reports tag %0d %0d cycles after its last pair, behind a younger token in cycle %0d", slice, tag,
          cycle - pair_last[slice][slot], waited));
        return;
      end
    end
  endfunction

  function automatic void check_done(input int slice, input int slot, input logic [7:0] tag);
    int missing;
    int wrong;
    int extra;
    string first_problem;
    longint distance;
    int lanes_used;

    if (token_state[tag] != 2) begin
      fail($sformatf("slice %0d reports slot %0d tag %0d, which is not a token in flight", slice, slot, tag));
      clear_set(slice, slot);
      return;
    end

    if (pair_count[slice][slot] > 0) begin
      distance = cycle - pair_last[slice][slot];
      if (distance < 1 || distance > 16)
        fail($sformatf("done of tag %0d comes %0d cycles after its last pair", tag, distance));
    end

    missing = 0;
    wrong = 0;
    extra = 0;
    first_problem = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [7:0] expected;
      expected = token_values[tag][8*channel +: 8];
      if (expected != 0) begin
        if (!pair_seen[slice][slot][channel]) begin
          missing++;
          if (first_problem == "")
            first_problem = $sformatf("channel %0d value %h missing", channel, expected);
        end else if (pair_value[slice][slot][channel] != expected || !weight_matches(tag, channel, pair_weight[slice][slot][channel])) begin
          wrong++;
          if (first_problem == "")
            first_problem = $sformatf("channel %0d gives value %h weight %h, expected %h and %h", channel,
              pair_value[slice][slot][channel], pair_weight[slice][slot][channel], expected, token_rows[tag][channel]);
        end
      end else if (pair_seen[slice][slot][channel]) begin
        extra++;
        if (first_problem == "")
          first_problem = $sformatf("channel %0d is zero but issues value %h", channel, pair_value[slice][slot][channel]);
      end
    end
    if (missing + wrong + extra > 0)
      fail($sformatf("tag %0d on slice %0d slot %0d: %0d missing, %0d wrong, %0d extra pairs; %s",
        tag, slice, slot, missing, wrong, extra, first_problem));

    lanes_used = $countones(pair_lanes[slice][slot]);
    if (pair_count[slice][slot] > 0 && steal_known_since[slice] < token_first[tag]) begin
      if (!steal_en[slice]) begin
        single_lane_checks[slice]++;
        if (lanes_used != 1)
          fail($sformatf("tag %0d used %0d lanes of slice %0d with STEAL_EN 0", tag, lanes_used, slice));
      end else if (token_spread[tag]) begin
        spread_checks[slice]++;
        if (lanes_used < 2)
          fail($sformatf("tag %0d stayed on one lane of slice %0d with STEAL_EN 1 and no other work", tag, slice));
      end
    end

    if (order_check && pair_count[slice][slot] > 0)
      check_order(slice, slot, tag);
    check_report_delay(slice, slot, tag);
    history_cycle[slice][cycle % HISTORY] = cycle;
    history_first[slice][cycle % HISTORY] = token_first[tag];

    if (token_deal[tag] >= 0) begin
      deal_checks++;
      if (slice != token_deal[tag])
        fail($sformatf("tag %0d, taken with no token in flight, went to slice %0d and not to slice %0d", tag, slice, token_deal[tag]));
    end
    if (deal_latest_open && tag == deal_latest) begin
      deal_next = (slice + 1) % SLICES;
      deal_known = 1'b1;
      deal_latest_open = 1'b0;
    end

    done_per_slice[slice]++;
    if (token_nonzeros[tag] == 0)
      zero_done_per_slice[slice]++;
    token_state[tag] = 0;
    tag_busy[tag] = 1'b0;
    tokens_in_flight--;
    tokens_done++;
    clear_set(slice, slot);
  endfunction

  function automatic void check_dones();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic valid;
      logic [3:0] slot;
      logic [7:0] tag;
      valid = mac_done_valid[slice];
      slot = mac_done_slot[4*slice +: 4];
      tag = mac_done_tag[8*slice +: 8];
      if ($isunknown(valid)) begin
        fail($sformatf("mac_done_valid[%0d] is unknown", slice));
        continue;
      end
      if (!valid) begin
        done_run[slice] = 0;
        if (slot !== 4'd0 || tag !== 8'd0)
          fail($sformatf("done of slice %0d shows slot %0d tag %0d with no report", slice, slot, tag));
        continue;
      end
      done_run[slice]++;
      if (done_run[slice] > longest_done_run)
        longest_done_run = done_run[slice];
      last_progress = cycle;
      if ($isunknown({slot, tag})) begin
        fail($sformatf("done of slice %0d has unknown slot or tag", slice));
        continue;
      end
      check_done(slice, slot, tag);
    end
  endfunction

  // The registers behind mac_ clear one edge after the synchronized reset asserts,
  // and act_ready falls with that reset, so it must be 0 in the cycle before busy
  // lanes all drop to zero. A weight write would also empty every lane, so none may be near.
  function automatic void check_reset_edge();
    int pairs_now;
    pairs_now = 0;
    for (int lane = 0; lane < ALL_LANES; lane++)
      if (mac_value[8*lane +: 8] != 0)
        pairs_now++;
    if (reset_edge_pending && core_fall_edges >= 1) begin
      if (pairs_now == 0) begin
        if (previous_pairs >= 16 && cycle - last_weight_write > 16) begin
          reset_edge_checks++;
          if (previous_ready !== 1'b0)
            fail("act_ready is 1 in the cycle before the core reset clears mac_");
        end
        reset_edge_pending = 1'b0;
      end else if (core_fall_edges >= 5) begin
        reset_edge_pending = 1'b0;
      end
    end
    previous_pairs = pairs_now;
    previous_ready = act_ready;
  endfunction

  function automatic void check_outputs_zero();
    if (mac_value !== '0 || mac_weight !== '0 || mac_slot !== '0)
      fail("a lane is not 0 during a core reset");
    if (mac_done_valid !== '0 || mac_done_slot !== '0 || mac_done_tag !== '0)
      fail("the done port is not 0 during a core reset");
  endfunction

  // Everything in flight is lost at a core reset
  function automatic void flush_core_reset();
    int lost;
    lost = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (token_state[tag] != 0)
        lost++;
      token_state[tag] = 0;
      tag_busy[tag] = 1'b0;
    end
    tokens_in_flight = 0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int slot = 0; slot < SLOTS; slot++)
        clear_set(slice, slot);
    for (int row = 0; row < ROWS; row++)
      weight_valid[row] = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      steal_en[slice] = 1'b1;
      steal_known_since[slice] = cycle;
    end
    pairs_since_reset = 0;
    tokens_since_reset = 0;
    deal_next = 0;
    deal_known = 1'b1;
    deal_latest_open = 1'b0;
    expect_core_reset = 1'b1;
    expect_proto_err = 1'b0;
    core_ready_seen = 1'b0;
    core_wait_ready = 1'b1;
    core_resets_seen++;
    tokens_lost += lost;
    if (core_resets_seen > 1)
      $display("core reset at cycle %0d, %0d tokens in flight lost", cycle, lost);
  endfunction

  // Stimulus

  // Tokens live in a pool and are passed around by index
  function automatic int new_token(input bit tile);
    int token;
    token = pool_next;
    pool_next = (pool_next + 1) % POOL;
    pool_values[token] = '0;
    pool_tile[token] = tile;
    pool_pre_gap[token] = 0;
    pool_beat_gap[token] = 0;
    pool_last_on_first[token] = 1'b0;
    pool_last_off_second[token] = 1'b0;
    pool_spread[token] = 1'b0;
    return token;
  endfunction

  function automatic void fill(input int token, input int nonzeros, input int first_channel, input int last_channel);
    int order [CHANNELS];
    int span;
    span = last_channel - first_channel + 1;
    for (int index = 0; index < span; index++)
      order[index] = first_channel + index;
    for (int index = 0; index < nonzeros && index < span; index++) begin
      int pick;
      int swap;
      pick = index + random_below(span - index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
      pool_values[token][8*order[index] +: 8] = random_nonzero_byte();
    end
  endfunction

  function automatic int token_with(input int nonzeros, input bit tile, input int first_channel = 0, input int last_channel = CHANNELS - 1);
    int token;
    token = new_token(tile);
    fill(token, nonzeros, first_channel, last_channel);
    return token;
  endfunction

  function automatic int random_token();
    int token;
    token = new_token(random_tile == 2 ? random32() % 2 == 1 : random_tile == 1);
    if (tile_loaded(pool_tile[token]) && random_below(100) >= zero_percent) begin
      if (short_percent > 0)
        fill(token, random_below(100) < short_percent ? 1 + random_below(3) : 40 + random_below(CHANNELS - 39), 0, CHANNELS - 1);
      else
        fill(token, random_nonzeros >= 0 ? random_nonzeros : random_below(CHANNELS + 1), 0, CHANNELS - 1);
      if (tail_nonzero)
        pool_values[token][8 * (112 + random_below(16)) +: 8] = random_nonzero_byte();
    end
    return token;
  endfunction

  function automatic logic [7:0] allocate_tag();
    for (int attempt = 0; attempt < TAGS; attempt++) begin
      next_tag++;
      if (!tag_busy[next_tag] && token_state[next_tag] == 0) begin
        tag_busy[next_tag] = 1'b1;
        return next_tag;
      end
    end
    fail("bench ran out of tags");
    return next_tag;
  endfunction

  function automatic void take_token(input int token, input bit from_generator);
    driver_token = token;
    driver_random = from_generator;
    driver_busy = 1'b1;
    driver_second = 1'b0;
    driver_gap = pool_pre_gap[token];
    driver_tag = allocate_tag();
    token_spread[driver_tag] = pool_spread[token];
  endfunction

  function automatic void drive_activations(input bit taken);
    bit offer;
    if (core_window) begin
      // A zero token waits through the reset, so a beat is offered in the first cycle act_ready rises
      if (!driver_reset_offer) begin
        take_token(new_token(1'b0), 1'b0);
        driver_reset_offer = 1'b1;
      end
      driver_second = 1'b0;
    end else begin
      if (taken) begin
        if (!driver_second) begin
          driver_second = 1'b1;
          driver_gap = pool_beat_gap[driver_token];
        end else begin
          driver_busy = 1'b0;
          driver_second = 1'b0;
          driver_reset_offer = 1'b0;
        end
      end else if (change_waiting && driver_random && act_valid === 1'b1 && random_below(4) == 0) begin
        if (driver_second)
          pool_values[driver_token][1023:512] = '0;
        else
          pool_values[driver_token][511:0] = '0;
        fill(driver_token, 32, driver_second ? 64 : 0, driver_second ? 127 : 63);
      end
      if (!driver_busy) begin
        if (token_queue.size() > 0)
          take_token(token_queue.pop_front(), 1'b0);
        else if (random_traffic)
          take_token(random_token(), 1'b1);
      end
    end

    offer = driver_busy && driver_gap == 0;
    if (driver_gap > 0)
      driver_gap--;
    if (offer && !driver_reset_offer && gap_percent > 0 && random_below(100) < gap_percent)
      offer = 1'b0;

    act_valid <= offer;
    if (offer && !driver_second) begin
      act_data <= pool_values[driver_token][511:0];
      act_tag <= driver_tag;
      act_tile <= pool_tile[driver_token];
      act_last <= pool_last_on_first[driver_token];
    end else if (offer) begin
      act_data <= pool_values[driver_token][1023:512];
      act_tag <= 8'(random32());
      act_tile <= random32() % 2 == 1;
      act_last <= !pool_last_off_second[driver_token];
    end else begin
      act_data <= {16{random32()}};
      act_tag <= 8'(random32());
      act_tile <= random32() % 2 == 1;
      act_last <= random32() % 2 == 1;
    end
  endfunction

  function automatic void drive_weights();
    weight_write_t write;
    // The default goes first: with the pop in one arm of an if and the default
    // in the other, Verilator 5.046 gave zero for the last entry of the queue
    write = '0;
    if (weight_queue.size() > 0)
      write = weight_queue.pop_front();
    if (write.valid) begin
      wgt_valid <= 1'b1;
      wgt_addr <= write.address;
      wgt_data <= write.data;
    end else begin
      wgt_valid <= 1'b0;
      wgt_addr <= 8'(random32());
      wgt_data <= {random32(), random32()};
    end
  endfunction

  // Core clock: judge what the last cycle showed, then drive the next one.
  // Tasks wait for core_edge_done, not for the edge. Woken by the edge itself,
  // a task ran before this block in one simulator and after it in another, so
  // its queued beats and rows went out an edge apart.
  event core_edge_done;

  always @(posedge clk) begin
    bit taken;
    cycle++;
    if (core_fall_edges < 1000000)
      core_fall_edges++;
    if (core_rise_edges < 1000000)
      core_rise_edges++;
    core_low = rst_n !== 1'b1;
    core_window = core_fall_edges >= 3 && (core_low || core_rise_edges <= 3);
    core_zero_window = core_fall_edges >= 4 && (core_low || core_rise_edges <= 4);
    if (core_zero_window)
      checks_armed = 1'b1;

    check_weight_write();
    if (checks_armed)
      check_reset_edge();
    // Reports are taken before beats, so a first beat taken at the edge that
    // ends the last report in flight counts as taken with nothing in flight
    if (core_zero_window)
      check_outputs_zero();
    else if (checks_armed) begin
      check_pairs();
      check_dones();
    end
    taken = check_ingress();
    if (core_window && !core_window_before)
      flush_core_reset();
    if (core_window)
      beat_second = 1'b0;
    core_window_before = core_window;

    if (tokens_in_flight > 0 && cycle - last_progress > 2000) begin
      fail("no beat, pair or done for 2000 cycles with tokens in flight");
      $display("BENCH FAIL: %s hangs", test_name);
      $error("bench failed");
      $finish;
    end

    drive_weights();
    drive_activations(taken);
    -> core_edge_done;
  end

  // AHB-Lite protocol monitor

  int ahb_fall_edges = 1000;
  int ahb_rise_edges = 1000;
  bit ahb_armed = 1'b0;
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;
  int ahb_errors_seen = 0;

  always @(negedge hresetn) ahb_fall_edges = 0;
  always @(posedge hresetn) ahb_rise_edges = 0;

  function automatic void ahb_monitor_edge();
    bit low;
    bit window;
    if (ahb_fall_edges < 1000000)
      ahb_fall_edges++;
    if (ahb_rise_edges < 1000000)
      ahb_rise_edges++;
    low = hresetn !== 1'b1;
    window = ahb_fall_edges >= 3 && (low || ahb_rise_edges <= 3);
    if (window)
      ahb_armed = 1'b1;
    if (low || window) begin
      ahb_data_phase = 1'b0;
      if (window && ahb_fall_edges >= 4 && hresp !== 1'b0)
        fail("hresp is not 0 during an AHB reset");
    end else if (ahb_armed) begin
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp is unknown");
      if (ahb_data_phase) begin
        if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !ahb_error_first)
            fail("ERROR response without its first cycle");
          if (hresp === 1'b0 && ahb_error_first)
            fail("ERROR response ends with hresp 0");
          if (hresp === 1'b1)
            ahb_errors_seen++;
          ahb_data_phase = 1'b0;
        end else if (hresp === 1'b1) begin
          if (ahb_error_first)
            fail("ERROR first cycle repeated");
          ahb_error_first = 1'b1;
        end else if (ahb_error_first) begin
          fail("wait state after the first ERROR cycle");
        end
      end else if (ahb_rise_edges > 8) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b and hresp %b with no transfer, %0d hclk edges after an AHB reset", hreadyout, hresp, ahb_rise_edges));
      end else if (hresp !== 1'b0) begin
        fail("hresp is 1 with no transfer");
      end
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
        ahb_data_phase = 1'b1;
        ahb_error_first = 1'b0;
      end
    end
  endfunction

  // AHB-Lite manager: up to eight transfers in a pipeline

  logic [31:0] xfer_address [8];
  bit xfer_write [8];
  logic [31:0] xfer_wdata [8];
  logic [2:0] xfer_size [8];
  logic [1:0] xfer_trans [8];
  bit xfer_error [8];
  logic [31:0] xfer_rdata [8];
  int xfer_waits [8];
  bit xfer_lost;

  function automatic logic [31:0] alias_bits();
    return random32() & 32'hFFFF_F000;
  endfunction

  function automatic void set_transfer(input int index, input logic [31:0] address, input bit write,
                                       input logic [31:0] wdata, input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ);
    xfer_address[index] = address | alias_bits();
    xfer_write[index] = write;
    xfer_wdata[index] = wdata;
    xfer_size[index] = size;
    xfer_trans[index] = trans;
  endfunction

  function automatic void drive_address(input int index);
    hsel <= 1'b1;
    haddr <= xfer_address[index];
    htrans <= xfer_trans[index];
    hwrite <= xfer_write[index];
    hsize <= xfer_size[index];
    hburst <= 3'(random32());
    hprot <= 4'(random32());
  endfunction

  function automatic void drive_idle();
    hsel <= random32() % 2 == 1;
    haddr <= random32();
    htrans <= IDLE;
    hwrite <= random32() % 2 == 1;
    hsize <= 3'(random32());
  endfunction

  // The manager samples and drives at hclk edges in a plain always block, like the
  // monitors, so it sees what the design showed before the edge. Tasks only post
  // a list of transfers and wait for it to finish.
  int ahb_requested = 0;
  int ahb_completed = 0;
  int ahb_count = 0;
  bit ahb_start_now = 1'b0;
  bit manager_running = 1'b0;
  int manager_issued;
  int manager_active;

  function automatic void manager_start();
    manager_running = 1'b1;
    manager_issued = 0;
    manager_active = -1;
    xfer_lost = 1'b0;
    for (int index = 0; index < ahb_count; index++) begin
      xfer_error[index] = 1'b0;
      xfer_waits[index] = 0;
      xfer_rdata[index] = 'x;
    end
    drive_address(0);
  endfunction

  function automatic void manager_finish();
    manager_running = 1'b0;
    ahb_completed++;
  endfunction

  function automatic void manager_reset();
    if (manager_running) begin
      xfer_lost = 1'b1;
      drive_idle();
      manager_finish();
    end
  endfunction

  always @(negedge hresetn)
    manager_reset();

  // One block takes every hclk edge: the monitor, then the manager, then
  // ahb_edge_done, on which tasks wait for the same reason as on core_edge_done
  event ahb_edge_done;

  always @(posedge hclk) begin
    ahb_monitor_edge();
    if (hresetn !== 1'b1) begin
      manager_reset();
    end else if (manager_running) begin
      if (manager_active >= 0) begin
        if (hreadyout === 1'b1) begin
          xfer_error[manager_active] = hresp === 1'b1;
          xfer_rdata[manager_active] = hrdata;
          manager_active = -1;
        end else if (hresp !== 1'b1) begin
          xfer_waits[manager_active]++;
          if (xfer_waits[manager_active] > 200) begin
            fail($sformatf("AHB transfer to %h never completes", xfer_address[manager_active]));
            drive_idle();
            manager_finish();
          end
        end
      end
      if (manager_running && manager_issued < ahb_count && hready === 1'b1) begin
        manager_active = manager_issued;
        hwdata <= xfer_write[manager_issued] ? xfer_wdata[manager_issued] : random32();
        manager_issued++;
        if (manager_issued < ahb_count)
          drive_address(manager_issued);
        else
          drive_idle();
      end
      if (manager_running && manager_issued == ahb_count && manager_active < 0)
        manager_finish();
    end else if (ahb_requested != ahb_completed && !ahb_start_now) begin
      manager_start();
    end
    -> ahb_edge_done;
  end

  // A transfer posted to start at once goes on the bus as hresetn rises
  always @(posedge hresetn)
    if (!manager_running && ahb_requested != ahb_completed && ahb_start_now)
      manager_start();

  task automatic ahb_post(input int count, input bit start_now = 1'b0);
    ahb_count = count;
    ahb_start_now = start_now;
    ahb_requested++;
  endtask

  task automatic ahb_run(input int count, input bit start_now = 1'b0);
    ahb_post(count, start_now);
    wait (ahb_completed == ahb_requested);
  endtask

  // Registers

  function automatic bit held_write(input logic [31:0] address);
    logic [11:0] offset;
    offset = address[11:0];
    return offset == STATUS_ADDRESS[11:0] || offset == SNAPSHOT_ADDRESS[11:0] || offset[11:10] == 2'b01 || offset[11:8] == 4'h8;
  endfunction

  function automatic void check_transfer(input int index, input bit expect_error);
    int allowed;
    allowed = xfer_write[index] && held_write(xfer_address[index]) ? 64 : 0;
    if (ahb_rise_edges < 12)
      allowed += 8;
    if (xfer_error[index] != expect_error)
      fail($sformatf("%s of %h with hsize %0d gives %s, expected %s", xfer_write[index] ? "write" : "read",
        xfer_address[index], xfer_size[index], xfer_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (xfer_waits[index] > allowed)
      fail($sformatf("transfer to %h took %0d wait states", xfer_address[index], xfer_waits[index]));
  endfunction

  task automatic do_reg_write(input logic [31:0] address, input logic [31:0] data, input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    set_transfer(0, address, 1'b1, data, size);
    ahb_run(1);
    if (!xfer_lost)
      check_transfer(0, expect_error);
  endtask

  task automatic do_reg_read(input logic [31:0] address, output logic [31:0] data, input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    set_transfer(0, address, 1'b0, '0, size);
    ahb_run(1);
    data = xfer_rdata[0];
    if (!xfer_lost)
      check_transfer(0, expect_error);
  endtask

  task automatic do_reg_expect(input logic [31:0] address, input logic [31:0] expected);
    logic [31:0] data;
    do_reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic do_wait_not_busy();
    logic [31:0] status;
    for (int poll = 0; poll < 64; poll++) begin
      do_reg_read(STATUS_ADDRESS, status);
      if (status[BUSY_BIT] === 1'b0)
        return;
    end
    fail("STATUS.BUSY stays 1");
  endtask

  // The sticky bits reach STATUS through a synchronizer, so give it a few hclk cycles
  task automatic do_status_check();
    do_wait_not_busy();
    repeat (6) @(ahb_edge_done);
    do_reg_expect(STATUS_ADDRESS, {30'b0, expect_proto_err, expect_core_reset});
  endtask

  task automatic do_clear_status(input logic [31:0] bits);
    do_reg_write(STATUS_ADDRESS, bits | (random32() & 32'hFFFF_FFF0));
    do_wait_not_busy();
    if (bits[CORE_RESET_BIT])
      expect_core_reset = 1'b0;
    if (bits[PROTO_ERR_BIT])
      expect_proto_err = 1'b0;
    do_status_check();
  endtask

  task automatic do_snapshot_check();
    logic [31:0] tokens;
    logic [31:0] pairs;
    do_reg_write(SNAPSHOT_ADDRESS, random32());
    do_wait_not_busy();
    do_reg_read(TOKEN_COUNT_ADDRESS, tokens);
    do_reg_read(PAIR_COUNT_ADDRESS, pairs);
    if (tokens !== 32'(tokens_since_reset) || pairs !== 32'(pairs_since_reset))
      fail($sformatf("snapshot shows %0d tokens and %0d pairs, expected %0d and %0d", tokens, pairs,
        tokens_since_reset, pairs_since_reset));
  endtask

  // The snapshot is taken at some clk edge between the write and the end of BUSY
  task automatic do_snapshot_in_traffic();
    longint tokens_before;
    longint pairs_before;
    logic [31:0] tokens;
    logic [31:0] pairs;
    tokens_before = tokens_since_reset;
    pairs_before = pairs_since_reset;
    do_reg_write(SNAPSHOT_ADDRESS, random32());
    do_wait_not_busy();
    if (tokens_since_reset < tokens_before)
      return;
    do_reg_read(TOKEN_COUNT_ADDRESS, tokens);
    do_reg_read(PAIR_COUNT_ADDRESS, pairs);
    if (tokens < tokens_before || tokens > tokens_since_reset || pairs < pairs_before || pairs > pairs_since_reset)
      fail($sformatf("snapshot in traffic shows %0d tokens and %0d pairs, outside %0d..%0d and %0d..%0d", tokens, pairs,
        tokens_before, tokens_since_reset, pairs_before, pairs_since_reset));
  endtask

  task automatic do_set_steal(input int slice, input bit enable);
    logic [31:0] address;
    address = slice < 0 ? BROADCAST_WINDOW : SLICE_WINDOW + 32'h100 * slice;
    for (int index = 0; index < SLICES; index++)
      if (slice < 0 || index == slice)
        steal_known_since[index] = NEVER;
    do_reg_write(address, (random32() & 32'hFFFF_FFFE) | 32'(enable));
    do_wait_not_busy();
    for (int index = 0; index < SLICES; index++) begin
      if (slice < 0 || index == slice) begin
        steal_en[index] = enable;
        steal_known_since[index] = cycle;
      end
    end
  endtask

  // Sequences

  task automatic do_wait_ready();
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(core_edge_done);
      if (core_ready_seen)
        return;
    end
    fail("act_ready never rose after the core reset");
  endtask

  // Both resets fall just after time zero, so every simulator sees the edge
  task automatic start_up();
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(core_edge_done);
    #0.21 hresetn = 1'b1;
    repeat (3) @(core_edge_done);
    #(0.3375 * period_ns) rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic load_tile(input bit tile, input logic [7:0] load, input int rows = CHANNELS);
    for (int channel = 0; channel < rows; channel++)
      weight_queue.push_back({1'b1, tile, 7'(channel), weight_row(tile, 7'(channel), load)});
  endtask

  // Writes rows of a tile in busy_of_four cycles out of every four, so the lanes issue only in the others
  task automatic weight_stream(input bit tile, input logic [7:0] load, input int cycles, input int busy_of_four);
    for (int index = 0; index < cycles; index++)
      weight_queue.push_back({index % 4 < busy_of_four, tile, 7'(index), weight_row(tile, 7'(index), load)});
  endtask

  task automatic do_wait_weights();
    while (weight_queue.size() > 0)
      @(core_edge_done);
    repeat (2) @(core_edge_done);
  endtask

  task automatic check_sets_empty();
    for (int slice = 0; slice < SLICES; slice++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (pair_count[slice][slot] > 0)
          fail($sformatf("%0d pairs of slice %0d slot %0d never got a done", pair_count[slice][slot], slice, slot));
  endtask

  task automatic do_wait_quiet(input int limit = 6000);
    random_traffic = 1'b0;
    for (int edge_count = 0; edge_count < limit; edge_count++) begin
      @(core_edge_done);
      if (token_queue.size() == 0 && !driver_busy && weight_queue.size() == 0 && tokens_in_flight == 0) begin
        repeat (24) @(core_edge_done);
        check_sets_empty();
        return;
      end
    end
    fail($sformatf("traffic did not drain: %0d tokens in flight", tokens_in_flight));
  endtask

  // The queue is kept short, so a long loop of sends also lets time pass
  task automatic send(input int token);
    while (token_queue.size() >= 32)
      @(core_edge_done);
    token_queue.push_back(token);
  endtask

  task automatic do_send_alone(input int token);
    send(token);
    do_wait_quiet();
  endtask

  // Groups of four, so that every slice can get one while its other lanes are idle
  task automatic do_send_dense_groups(input int groups);
    int token;
    for (int group = 0; group < groups; group++) begin
      for (int index = 0; index < 4; index++) begin
        token = token_with(CHANNELS, random32() % 2 == 1);
        pool_spread[token] = 1'b1;
        send(token);
      end
      do_wait_quiet();
    end
  endtask

  task automatic core_reset_pulse(input real before_edge_ns, input real width_ns);
    @(core_edge_done);
    #(period_ns - before_edge_ns) rst_n = 1'b0;
    #(width_ns) rst_n = 1'b1;
  endtask

  // After a core reset, software reloads the weights before new work
  task automatic do_recover_core();
    @(core_edge_done);
    while (rst_n !== 1'b1 || core_rise_edges <= 4)
      @(core_edge_done);
    do_wait_ready();
    weight_queue.delete();
    load_tile(0, 0);
    load_tile(1, 0);
    do_wait_weights();
  endtask

  task automatic finish_run();
    wait_quiet();
    snapshot_check();
    status_check();
    $display("%s: %0d tokens, %0d beats, %0d pairs, %0d done, %0d lost to core resets, %0d cycles, %0d stalled beat cycles",
      test_name, tokens_total, beats_total, pairs_total, tokens_done, tokens_lost, cycle, stall_cycles);
    $display("dones by slice %0d %0d %0d %0d, single-lane checks %0d %0d %0d %0d, spread checks %0d %0d %0d %0d",
      done_per_slice[0], done_per_slice[1], done_per_slice[2], done_per_slice[3],
      single_lane_checks[0], single_lane_checks[1], single_lane_checks[2], single_lane_checks[3],
      spread_checks[0], spread_checks[1], spread_checks[2], spread_checks[3]);
    $display("report delay judged %0d times, %0d behind older reports, shortest %0d; slice choice judged %0d times",
      delay_checks, delay_waits, delay_shortest, deal_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d failed checks", test_name, errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // Command server: the tasks above run in this one process, so the
  // simulator builds each of them once and not at every call site

  typedef enum int {
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_EXPECT,
    COMMAND_NOT_BUSY,
    COMMAND_STATUS,
    COMMAND_CLEAR,
    COMMAND_SNAPSHOT,
    COMMAND_SNAPSHOT_IN_TRAFFIC,
    COMMAND_STEAL,
    COMMAND_QUIET,
    COMMAND_WEIGHTS,
    COMMAND_READY,
    COMMAND_RECOVER,
    COMMAND_DENSE,
    COMMAND_ALONE,
    COMMAND_TOKEN
  } command_t;

  command_t command_op;
  int command_requested = 0;
  int command_completed = 0;
  logic [31:0] command_address;
  logic [31:0] command_data;
  logic [31:0] command_result;
  bit command_error;
  logic [2:0] command_size;
  int command_number;
  int command_first;
  int command_last;
  bit command_flag;
  int command_token;

  initial begin
    forever begin
      wait (command_requested != command_completed);
      case (command_op)
        COMMAND_WRITE: do_reg_write(command_address, command_data, command_error, command_size);
        COMMAND_READ: do_reg_read(command_address, command_result, command_error, command_size);
        COMMAND_EXPECT: do_reg_expect(command_address, command_data);
        COMMAND_NOT_BUSY: do_wait_not_busy();
        COMMAND_STATUS: do_status_check();
        COMMAND_CLEAR: do_clear_status(command_data);
        COMMAND_SNAPSHOT: do_snapshot_check();
        COMMAND_SNAPSHOT_IN_TRAFFIC: do_snapshot_in_traffic();
        COMMAND_STEAL: do_set_steal(command_number, command_flag);
        COMMAND_QUIET: do_wait_quiet(command_number);
        COMMAND_WEIGHTS: do_wait_weights();
        COMMAND_READY: do_wait_ready();
        COMMAND_RECOVER: do_recover_core();
        COMMAND_DENSE: do_send_dense_groups(command_number);
        COMMAND_ALONE: do_send_alone(command_token);
        default: command_token = token_with(command_number, command_flag, command_first, command_last);
      endcase
      command_completed++;
    end
  end

  task automatic run_command(input command_t op);
    command_op = op;
    command_requested++;
    wait (command_completed == command_requested);
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] data, input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    command_address = address;
    command_data = data;
    command_error = expect_error;
    command_size = size;
    run_command(COMMAND_WRITE);
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] data, input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    command_address = address;
    command_error = expect_error;
    command_size = size;
    run_command(COMMAND_READ);
    data = command_result;
  endtask

  task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected);
    command_address = address;
    command_data = expected;
    run_command(COMMAND_EXPECT);
  endtask

  task automatic wait_not_busy();
    run_command(COMMAND_NOT_BUSY);
  endtask

  task automatic status_check();
    run_command(COMMAND_STATUS);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    command_data = bits;
    run_command(COMMAND_CLEAR);
  endtask

  task automatic snapshot_check();
    run_command(COMMAND_SNAPSHOT);
  endtask

  task automatic snapshot_in_traffic();
    run_command(COMMAND_SNAPSHOT_IN_TRAFFIC);
  endtask

  task automatic set_steal(input int slice, input bit enable);
    command_number = slice;
    command_flag = enable;
    run_command(COMMAND_STEAL);
  endtask

  task automatic wait_quiet(input int limit = 6000);
    command_number = limit;
    run_command(COMMAND_QUIET);
  endtask

  task automatic wait_weights();
    run_command(COMMAND_WEIGHTS);
  endtask

  task automatic wait_ready();
    run_command(COMMAND_READY);
  endtask

  task automatic recover_core();
    run_command(COMMAND_RECOVER);
  endtask

  task automatic send_dense_groups(input int groups);
    command_number = groups;
    run_command(COMMAND_DENSE);
  endtask

  task automatic send_alone(input int token);
    command_token = token;
    run_command(COMMAND_ALONE);
  endtask

  task automatic make_token(output int token, input int nonzeros, input bit tile, input int first_channel = 0, input int last_channel = CHANNELS - 1);
    command_number = nonzeros;
    command_flag = tile;
    command_first = first_channel;
    command_last = last_channel;
    run_command(COMMAND_TOKEN);
    token = command_token;
  endtask

  task automatic send_new(input int nonzeros, input bit tile, input int first_channel = 0, input int last_channel = CHANNELS - 1);
    int token;
    make_token(token, nonzeros, tile, first_channel, last_channel);
    send(token);
  endtask

  task automatic send_new_alone(input int nonzeros, input bit tile, input int first_channel = 0, input int last_channel = CHANNELS - 1);
    int token;
    make_token(token, nonzeros, tile, first_channel, last_channel);
    send_alone(token);
  endtask

  // Runs

  task automatic test_workload();
    longint window;
    longint rate;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    random_nonzeros = 64;
    random_tile = 2;
    random_traffic = 1'b1;
    repeat (300) @(core_edge_done);
    snapshot_in_traffic();
    measure_from = cycle + 200;
    measure_to = measure_from + 2500;
    while (cycle < measure_to)
      @(core_edge_done);
    wait_quiet();
    window = measure_to - measure_from;
    rate = measure_pairs * 1000 / window;
    $display("workload: %0d pairs in %0d cycles at 50%% density", measure_pairs, window);
    $display("FIGURE pairs_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 28800)
      fail($sformatf("%0d pairs per 1,000 cycles misses the goal of 28,800", rate));
  endtask

  task automatic test_latency();
    int token;
    longint latency;
    longint worst_first;
    longint worst_second;
    worst_first = 0;
    worst_second = 0;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    for (int index = 0; index < 10; index++) begin
      case (index)
        0: make_token(token, CHANNELS, 1'b0);
        1: make_token(token, 1, 1'b1, 0, 0);
        2: make_token(token, 1, 1'b0, 63, 63);
        3: make_token(token, 64, 1'b1);
        4: make_token(token, 3, 1'b0, 32, 63);
        5: make_token(token, 1, 1'b1, 64, 64);
        6: make_token(token, 1, 1'b0, 127, 127);
        7: make_token(token, 64, 1'b1, 64, 127);
        8: make_token(token, 2, 1'b0, 112, 127);
        default: make_token(token, 1, 1'b1, 80, 95);
      endcase
      latency_beat = -1;
      latency_pair = -1;
      latency_armed = 1'b1;
      send_alone(token);
      latency_armed = 1'b0;
      latency = latency_pair - 1 - latency_beat;
      if (latency_pair < 0 || latency_beat < 0) begin
        fail($sformatf("latency case %0d saw no pair", index));
      end else if (index < 5) begin
        worst_first = latency > worst_first ? latency : worst_first;
      end else begin
        worst_second = latency > worst_second ? latency : worst_second;
      end
      $display("latency case %0d: %0d edges", index, latency);
    end
    $display("latency: first nonzero in the first beat %0d edges, in the second beat %0d edges", worst_first, worst_second);
    latency = worst_first > worst_second ? worst_first : worst_second;
    $display("FIGURE first_pair_latency_cycles %0d", latency);
    if (latency > 14)
      fail($sformatf("first-pair latency of %0d edges misses the goal of 14", latency));
  endtask

  task automatic core_reset_status_checks();
    logic [31:0] status;
    repeat (8) @(ahb_edge_done);
    reg_read(STATUS_ADDRESS, status);
    if (status[CORE_IN_RESET_BIT] !== 1'b1 || status[CORE_RESET_BIT] !== 1'b1)
      fail($sformatf("STATUS reads %h during a core reset", status));
    reg_write(BROADCAST_WINDOW, 32'h0, 1'b1);
    reg_write(SLICE_WINDOW + 32'h100, 32'h0, 1'b1);
    reg_write(SNAPSHOT_ADDRESS, 32'h0, 1'b1);
    reg_write(STATUS_ADDRESS, 32'h1, 1'b1);
    reg_expect(ID_ADDRESS, ID_VALUE);
  endtask

  task automatic test_core_reset();
    real before_edge [9];
    real width [9];
    // Each pulse falls a share of a clk cycle before an edge and lasts a number
    // of cycles (the 888.8 ps period's times over that period), so that it keeps
    // its place in the cycle at any period. The fourth lasts 60 ns at any
    // period, since it spans the status checks on hclk.
    before_edge = '{0.3375 * period_ns, 0.1125 * period_ns, 0.0225 * period_ns, 0.6863 * period_ns, 0.4996 * period_ns,
                    0.9563 * period_ns, 0.2250 * period_ns, 0.7876 * period_ns, 0.3375 * period_ns};
    width = '{2.0 * period_ns, 5.963 * period_ns, 0.3375 * period_ns, 60.0, 1.1251 * period_ns,
              3.8254 * period_ns, 13.6139 * period_ns, 1.0126 * period_ns, 2.9253 * period_ns};
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    clear_status(32'h1);

    for (int index = 0; index < 9; index++) begin
      if (index % 3 == 1)
        set_steal(-1, 1'b0);
      random_nonzeros = -1;
      random_tile = 2;
      gap_percent = 10 * (index % 3);
      random_traffic = 1'b1;
      repeat (60 + random_below(120)) @(core_edge_done);
      if (index % 2 == 1) begin
        load_tile(1, 0);
        repeat (10 + random_below(60)) @(core_edge_done);
      end
      $display("core_reset pulse %0d: falls %0.4f of a clk cycle before an edge, lasts %0.4f cycles",
               index, before_edge[index] / period_ns, width[index] / period_ns);
      fork
        core_reset_pulse(before_edge[index], width[index]);
        if (width[index] > 40.0)
          core_reset_status_checks();
      join
      random_traffic = 1'b0;
      gap_percent = 0;
      recover_core();
      status_check();
      clear_status(32'h1);
      snapshot_check();
      send_dense_groups(2);
    end
    $display("core_reset: act_ready judged at %0d reset edges with busy lanes", reset_edge_checks);
    if (reset_edge_checks < 3)
      fail("too few core resets hit busy lanes to judge act_ready at the reset edge");

    // A core reset of two clk cycles between two hclk edges
    @(ahb_edge_done);
    #0.1 rst_n = 1'b0;
    #(2.0 * period_ns) rst_n = 1'b1;
    recover_core();
    status_check();
    clear_status(32'h1);

    // With test_mode at 1 the pin reaches the core without its synchronizer,
    // so act_ready falls with the pin. test_mode returns to 0 before the pin
    // rises, and the core leaves reset through the synchronizer as usual.
    wait_quiet();
    @(core_edge_done);
    #(0.2250 * period_ns) test_mode = 1'b1;
    @(core_edge_done);
    #(0.3375 * period_ns) rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 3; edge_count++) begin
      if (edge_count > 0)
        @(core_edge_done);
      #(0.1125 * period_ns);
      if (act_ready !== 1'b0)
        fail($sformatf("act_ready is %b %0d edges after rst_n fell with test_mode at 1", act_ready, edge_count));
    end
    #(0.1125 * period_ns) test_mode = 1'b0;
    repeat (4) @(core_edge_done);
    #(0.3375 * period_ns) rst_n = 1'b1;
    recover_core();
    status_check();
    clear_status(32'h1);
    random_nonzeros = 64;
    random_traffic = 1'b1;
    repeat (200) @(core_edge_done);
  endtask

  task automatic ahb_reset_pulse(input real width_ns, input bit cut_write = 1'b0);
    if (cut_write) begin
      // A window write to an unused address is in its data phase when the reset hits
      set_transfer(0, SLICE_WINDOW + 32'h100 * random_below(4) + 4 * 5, 1'b1, 32'h0);
      ahb_post(1);
      @(ahb_edge_done);
    end
    @(ahb_edge_done);
    #0.7 hresetn = 1'b0;
    #(width_ns);
    // The first transfer goes on the bus as hresetn rises
    set_transfer(0, ID_ADDRESS, 1'b0, '0);
    ahb_post(1, 1'b1);
    hresetn = 1'b1;
    wait (ahb_completed == ahb_requested);
    check_transfer(0, 1'b0);
    if (xfer_rdata[0] !== ID_VALUE)
      fail($sformatf("first read after an AHB reset gives %h", xfer_rdata[0]));
  endtask

  task automatic test_ahb_reset();
    real width [4];
    longint work_before;
    width = '{0.5, 6.1, 41.0, 3.1};
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    clear_status(32'h1);
    set_steal(-1, 1'b0);
    random_nonzeros = -1;
    random_tile = 2;
    gap_percent = 10;
    random_traffic = 1'b1;

    // The reset lands about 20 rows into a 32-row reload of tile 1, so lanes issue during it
    for (int index = 0; index < 4; index++) begin
      repeat (80) @(core_edge_done);
      load_tile(1, 0, 32);
      repeat (20) @(core_edge_done);
      work_before = work_in_ahb_reset;
      if (index % 2 == 1) begin
        // This one is crossing to clk when the reset hits
        reg_write(SLICE_WINDOW + 32'h100 * index + 4 * 5, 32'h0);
      end
      ahb_reset_pulse(width[index], index % 2 == 0);
      if (width[index] > 20.0 && work_in_ahb_reset == work_before)
        fail("no beat was taken and no pair issued during a long AHB reset");
      reg_expect(TOKEN_COUNT_ADDRESS, 32'h0);
      reg_expect(PAIR_COUNT_ADDRESS, 32'h0);
      wait_not_busy();
      snapshot_in_traffic();
    end
    wait_quiet();
    snapshot_check();
    status_check();

    // Sticky CORE_RESET: an AHB reset before software reads it
    core_reset_pulse(0.3375 * period_ns, 4.5 * period_ns);
    recover_core();
    ahb_reset_pulse(9.0);
    status_check();
    reg_write(STATUS_ADDRESS, 32'h0);
    status_check();
    clear_status(32'h1);

    // A core reset that starts and ends inside a longer AHB reset
    @(ahb_edge_done);
    #0.5 hresetn = 1'b0;
    #12.0 rst_n = 1'b0;
    #5.0 rst_n = 1'b1;
    #12.0 hresetn = 1'b1;
    recover_core();
    status_check();
    clear_status(32'h1);
    set_steal(-1, 1'b0);
    random_traffic = 1'b1;
    repeat (300) @(core_edge_done);
  endtask

  // Tasks that drive the bus themselves do it just after an edge, never at it
  task automatic ahb_non_transfer(input logic [1:0] trans, input bit select, input logic [31:0] address, input logic [31:0] data);
    @(ahb_edge_done);
    #DRIVE_DELAY;
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(ahb_edge_done);
    #DRIVE_DELAY;
    hwdata = data;
    drive_idle();
    repeat (2) @(ahb_edge_done);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] unmapped [16];
    int token;
    int errors_before;
    unmapped = '{32'h008, 32'h00C, 32'h018, 32'h01C, 32'h0FC, 32'h3FC, 32'h400, 32'h404,
                 32'h5FC, 32'h7FC, 32'h800, 32'h8FC, 32'h900, 32'hBFC, 32'hC00, 32'hFFC};

    // Identification, reset values and read-only spaces
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(STATUS_ADDRESS, 32'h1);
    reg_expect(TOKEN_COUNT_ADDRESS, 32'h0);
    reg_expect(PAIR_COUNT_ADDRESS, 32'h0);
    for (int index = 0; index < 16; index++)
      reg_expect(unmapped[index], 32'h0);

    // Sizes other than a word
    reg_read(ID_ADDRESS, data, 1'b1, 3'd0);
    reg_read(STATUS_ADDRESS, data, 1'b1, 3'd1);
    reg_read(32'h00C, data, 1'b1, 3'd3);
    reg_write(STATUS_ADDRESS, 32'h1, 1'b1, 3'd1);
    reg_write(STATUS_ADDRESS, 32'h1, 1'b1, 3'd0);
    reg_write(BROADCAST_WINDOW, 32'h0, 1'b1, 3'd1);
    reg_write(32'h00C, 32'h0, 1'b1, 3'd4);
    status_check();

    // Writes that must change nothing
    reg_write(STATUS_ADDRESS, 32'h0);
    reg_write(32'h00C, 32'hFFFF_FFFF);
    reg_write(32'h018, 32'hFFFF_FFFF);
    reg_write(32'h3FC, 32'hFFFF_FFFF);
    reg_write(32'h900, 32'h0);
    reg_write(32'hC00, 32'h0);
    reg_write(SLICE_WINDOW + 4, 32'h0);
    reg_write(BROADCAST_WINDOW + 32'h3C, 32'h0);
    reg_write(ID_ADDRESS, 32'hFFFF_FFFF);
    reg_write(TOKEN_COUNT_ADDRESS, 32'hFFFF_FFFF);
    reg_write(PAIR_COUNT_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(TOKEN_COUNT_ADDRESS, 32'h0);
    reg_expect(PAIR_COUNT_ADDRESS, 32'h0);
    status_check();
    clear_status(32'h1);

    // Not transfers: IDLE and BUSY with hsel, and NONSEQ without hsel
    ahb_non_transfer(IDLE, 1'b1, SNAPSHOT_ADDRESS, 32'h0);
    ahb_non_transfer(BUSY, 1'b1, BROADCAST_WINDOW, 32'h0);
    ahb_non_transfer(NONSEQ, 1'b0, BROADCAST_WINDOW, 32'h0);
    status_check();

    // Steal enable through the broadcast and slice windows
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    send_dense_groups(3);
    set_steal(-1, 1'b0);
    send_dense_groups(3);
    reg_write(BROADCAST_WINDOW, 32'h1, 1'b1, 3'd0);
    wait_not_busy();
    send_dense_groups(2);
    for (int slice = 0; slice < SLICES; slice++) begin
      set_steal(slice, 1'b1);
      send_dense_groups(3);
      set_steal(slice, 1'b0);
    end
    set_steal(-1, 1'b1);
    for (int slice = 0; slice < SLICES; slice++)
      if (single_lane_checks[slice] == 0 || spread_checks[slice] == 0)
        fail($sformatf("slice %0d was never checked with stealing both off and on", slice));

    // A window write, snapshot or clear is held while the one before it crosses
    set_transfer(0, SLICE_WINDOW + 32'h200 + 4 * 9, 1'b1, 32'h0);
    set_transfer(1, BROADCAST_WINDOW + 4 * 9, 1'b1, 32'h0);
    set_transfer(2, SNAPSHOT_ADDRESS, 1'b1, random32());
    set_transfer(3, STATUS_ADDRESS, 1'b1, 32'h0);
    ahb_run(4);
    for (int index = 0; index < 4; index++) begin
      check_transfer(index, 1'b0);
      if (index > 0 && xfer_waits[index] < 1)
        fail($sformatf("write %0d of a row of window, snapshot and status writes was not held", index));
    end
    reg_write(SLICE_WINDOW + 32'h300 + 4 * 7, 32'h0);
    reg_read(STATUS_ADDRESS, data);
    if (data[BUSY_BIT] !== 1'b1)
      fail("STATUS.BUSY is 0 right after a window write");
    wait_not_busy();

    // Two steal writes in a row reach the slices in the order they were issued
    for (int slice = 0; slice < SLICES; slice++)
      steal_known_since[slice] = NEVER;
    set_transfer(0, BROADCAST_WINDOW, 1'b1, 32'h0);
    set_transfer(1, SLICE_WINDOW + 32'h200, 1'b1, 32'h1);
    ahb_run(2);
    check_transfer(0, 1'b0);
    check_transfer(1, 1'b0);
    wait_not_busy();
    for (int slice = 0; slice < SLICES; slice++) begin
      steal_en[slice] = slice == 2;
      steal_known_since[slice] = cycle;
    end
    send_dense_groups(2);
    set_steal(-1, 1'b1);

    // Pipelined reads with an ERROR among them
    set_transfer(0, ID_ADDRESS, 1'b0, '0);
    set_transfer(1, STATUS_ADDRESS, 1'b0, '0, 3'd2, SEQ);
    set_transfer(2, ID_ADDRESS, 1'b0, '0, 3'd1);
    set_transfer(3, ID_ADDRESS, 1'b0, '0, 3'd2, SEQ);
    set_transfer(4, 32'h010, 1'b0, '0);
    ahb_run(5);
    check_transfer(0, 1'b0);
    check_transfer(1, 1'b0);
    check_transfer(2, 1'b1);
    check_transfer(3, 1'b0);
    check_transfer(4, 1'b0);
    if (xfer_rdata[0] !== ID_VALUE || xfer_rdata[3] !== ID_VALUE || xfer_rdata[1] !== 32'h0)
      fail($sformatf("pipelined reads give %h %h %h", xfer_rdata[0], xfer_rdata[1], xfer_rdata[3]));

    // An ERROR transfer held in its address phase by another subordinate
    errors_before = ahb_errors_seen;
    @(ahb_edge_done);
    #DRIVE_DELAY;
    hready_low = 1'b1;
    set_transfer(0, STATUS_ADDRESS, 1'b1, 32'h2, 3'd0);
    drive_address(0);
    repeat (3) @(ahb_edge_done);
    #DRIVE_DELAY;
    hready_low = 1'b0;
    @(ahb_edge_done);
    #DRIVE_DELAY;
    drive_idle();
    repeat (3) @(ahb_edge_done);
    if (ahb_errors_seen != errors_before + 1)
      fail("a transfer held by hready did not get exactly one ERROR response");

    // PROTO_ERR from a first beat with act_last set, and from a second beat without it
    make_token(token, 40, 1'b0);
    pool_last_on_first[token] = 1'b1;
    send_alone(token);
    status_check();
    ahb_non_transfer(BUSY, 1'b1, STATUS_ADDRESS, 32'h2);
    reg_write(STATUS_ADDRESS, 32'h2, 1'b1, 3'd1);
    status_check();
    clear_status(32'h2);
    make_token(token, 40, 1'b1);
    pool_last_off_second[token] = 1'b1;
    send_alone(token);
    send_new_alone(20, 1'b0);
    status_check();
    clear_status(32'h2);

    // Counters, and a snapshot of the wrong size that copies nothing
    random_nonzeros = -1;
    random_tile = 2;
    random_traffic = 1'b1;
    repeat (200) @(core_edge_done);
    snapshot_in_traffic();
    wait_quiet();
    snapshot_check();
    for (int index = 0; index < 5; index++)
      send_new(30, 1'b0);
    wait_quiet();
    reg_write(SNAPSHOT_ADDRESS, 32'h0, 1'b1, 3'd1);
    reg_read(TOKEN_COUNT_ADDRESS, data);
    if (data !== 32'(tokens_since_reset - 5))
      fail("a snapshot with the wrong size copied the counters");
    snapshot_check();
  endtask

  task automatic send_burst(input int count, input int nonzeros);
    for (int index = 0; index < count; index++)
      send_new(nonzeros, random32() % 2 == 1);
  endtask

  task automatic test_steal();
    int token;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    send_dense_groups(3);

    // One dense token alone, split again and again as lanes go idle
    for (int index = 0; index < 4; index++) begin
      make_token(token, CHANNELS, index % 2 == 1);
      pool_spread[token] = 1'b1;
      send_alone(token);
    end

    // Short lists alone, around the two-word limit
    for (int nonzeros = 1; nonzeros <= 24; nonzeros++)
      send_new_alone(nonzeros, 1'b0);
    for (int nonzeros = 4; nonzeros <= 17; nonzeros++)
      send_new_alone(nonzeros, 1'b1, CHANNELS - nonzeros, CHANNELS - 1);
    for (int nonzeros = 5; nonzeros <= 12; nonzeros++)
      send_new_alone(nonzeros, 1'b0, 0, 15);

    // Bursts whose lists end together, so several lanes go idle in one cycle
    send_burst(8, 64);
    wait_quiet();
    send_burst(16, 64);
    wait_quiet();
    send_burst(32, 96);
    wait_quiet();
    send_burst(32, 8);
    send_burst(4, 128);
    wait_quiet();
    for (int index = 0; index < 40; index++)
      send_new(random_below(2) == 1 ? 1 + random_below(10) : 100 + random_below(29), 1'b0);
    wait_quiet();

    // No stealing
    set_steal(-1, 1'b0);
    for (int index = 0; index < 24; index++)
      send_new(random_below(129), 1'b1);
    wait_quiet();
    send_dense_groups(2);
    set_steal(-1, 1'b1);

    // Steal enable changed under traffic
    random_nonzeros = -1;
    random_tile = 2;
    random_traffic = 1'b1;
    repeat (150) @(core_edge_done);
    set_steal(-1, 1'b0);
    repeat (150) @(core_edge_done);
    set_steal(2, 1'b1);
    repeat (150) @(core_edge_done);
    set_steal(-1, 1'b1);
    repeat (150) @(core_edge_done);

    // Pushes in the cycle of a claim, at every queue depth
    wait_quiet();
    test_claim_push();
  endtask

  // A token reaches a slice's claim queue in the cycle that a lane claims its
  // head. A weight stream holds every lane while the queue fills, and each
  // episode starts from a core reset, so the bank arbiters start alike and
  // the claims fall in the same cycles in every episode. A token sent near
  // the end of the stream reaches the four queues 8 to 14 cycles later, two
  // cycles apart, so a range of send cycles meets each slice's claims.
  //
  // With stealing off, lane 0 of each slice takes a token of 12 entries,
  // lanes 1 to 7 tokens of 32, and depth tokens wait behind them. Lane 0
  // claims the head 8 cycles after the stream ends, and sends from 8 cycles
  // before to 2 after that end meet it at depths 1 to 7 with two cycles to
  // spare either way. Eight lanes on eight tokens leave no deeper queue.
  //
  // With stealing on, one dense token is split over the lanes of each slice,
  // so they hold one or two slots and 13 tokens can wait. The lanes then go
  // idle within 30 cycles and claim the waiting tokens one by one, and sends
  // from 8 cycles before to 27 after the end of the stream meet those claims
  // at every depth from 13 down to 1.
  localparam int CLAIM_SETUP = 136;
  localparam int SPLIT_STREAM = 312;
  localparam int SPLIT_WAITING = 14;

  task automatic claim_push_episode(input bit split, input int depth, input int offset);
    longint stream_end;
    int stream;
    core_reset_pulse(0.3375 * period_ns, 4.5 * period_ns);
    @(core_edge_done);
    while (rst_n !== 1'b1 || core_rise_edges <= 4)
      @(core_edge_done);
    wait_ready();
    if (!split)
      set_steal(-1, 1'b0);
    @(core_edge_done);

    // The stream also loads the rows of tile 0 that the tokens use
    stream = split ? SPLIT_STREAM : CLAIM_SETUP + 8 * depth;
    weight_stream(0, 8'(depth), stream, 4);
    stream_end = cycle + stream;
    if (split) begin
      repeat (135) @(core_edge_done);
      for (int slice = 0; slice < SLICES; slice++)
        send_new(CHANNELS, 1'b0);
      repeat (30) @(core_edge_done);
    end else begin
      repeat (40) @(core_edge_done);
      for (int slice = 0; slice < SLICES; slice++)
        send_new(12, 1'b0, 0, 15);
      for (int index = 0; index < SLICES * (LANES - 1); index++)
        send_new(32, 1'b0, 0, 31);
    end
    for (int index = 0; index < SLICES * depth; index++)
      send_new(16, 1'b0, 0, 31);

    while (cycle < stream_end + offset)
      @(core_edge_done);
    for (int slice = 0; slice < SLICES; slice++)
      send_new(16, 1'b0, 0, 15);
    wait_quiet();
  endtask

  task automatic test_claim_push();
    int episodes;
    episodes = 0;
    for (int depth = 1; depth < LANES; depth++) begin
      for (int offset = -8; offset <= 2; offset++) begin
        claim_push_episode(1'b0, depth, offset);
        episodes++;
      end
    end
    for (int offset = -8; offset <= 27; offset++) begin
      claim_push_episode(1'b1, SPLIT_WAITING, offset);
      episodes++;
    end
    $display("claim_push: %0d episodes, each from a core reset", episodes);
  endtask

  task automatic test_zeros();
    int token;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();

    // All-zero tokens in a burst, and between dense ones
    for (int index = 0; index < 32; index++)
      send_new(0, 1'b0);
    wait_quiet();
    for (int index = 0; index < 8; index++) begin
      send_new(CHANNELS, 1'b0);
      for (int zero = 0; zero < 3; zero++)
        send_new(0, 1'b1);
    end
    wait_quiet();

    // Only the last block, and trailing empty blocks
    for (int nonzeros = 1; nonzeros <= 16; nonzeros++)
      send_new(nonzeros, nonzeros % 2 == 1, 112, 127);
    send_new(1, 1'b0, 0, 0);
    send_new(5, 1'b1, 48, 63);
    send_new(7, 1'b0, 96, 111);
    send_new(30, 1'b1, 0, 63);
    send_new(30, 1'b0, 64, 127);
    send_new(1, 1'b1, 127, 127);
    wait_quiet();
    for (int nonzeros = 1; nonzeros <= 6; nonzeros++)
      send_new_alone(nonzeros, 1'b0, 16 * nonzeros - 16, 16 * nonzeros - 1);

    // A gap between the two beats
    for (int gap = 1; gap <= 12; gap++) begin
      make_token(token, gap % 4 == 0 ? 0 : random_below(129), gap % 2 == 1);
      pool_beat_gap[token] = gap;
      send(token);
    end
    wait_quiet();

    // Lists claimed while they are still written, on every lane in turn. With
    // stealing off, lanes 0 to k-1 of each slice hold dense tokens, so lane k
    // claims a token whose first beat fills one row and whose second beat
    // comes a few cycles later. The first round adds an odd number of rows, so
    // over the two rounds that first row falls in both halves of the staging
    // window, and the row before it in the other half belongs to a closed token.
    set_steal(-1, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < SLICES * lane; index++)
          send_new(CHANNELS, 1'b0);
        for (int index = 0; index < SLICES; index++) begin
          make_token(token, 1 + random_below(16), 1'b1, 0, 63);
          fill(token, round == 0 ? 32 : 16, 64, 127);
          pool_beat_gap[token] = 4 + random_below(6);
          send(token);
        end
        wait_quiet();
      end
    end
    set_steal(-1, 1'b1);

    // A lane holding a list that is still written is not idle. The gapped
    // token goes to a slice whose lanes 0 to k-1 hold dense tokens, and
    // stealing is turned on while it waits for its second beat on lane k, so
    // an idle lane above k must take the first split.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < SLICES; round++) begin
        set_steal(-1, 1'b0);
        for (int index = 0; index < SLICES * lane + round; index++)
          send_new(CHANNELS, 1'b0);
        make_token(token, 1 + random_below(16), 1'b1, 0, 63);
        fill(token, 16, 64, 127);
        pool_beat_gap[token] = 40;
        send(token);
        while (!(driver_busy && driver_second && driver_token == token))
          @(core_edge_done);
        set_steal(-1, 1'b1);
        wait_quiet();
      end
    end

    // A token still written in the last free slot of its slice. Fillers held
    // by a weight stream take slots 0 to 14, and the stream ends while the
    // token waits for its second beat, so its lane catches up with it.
    for (int round = 0; round < SLICES; round++) begin
      weight_stream(1, 8'(round), SLICES * 2 * (SLOTS - 1) + 2 * round + 16, 4);
      for (int index = 0; index < SLICES * (SLOTS - 1) + round; index++)
        send_new(1, 1'b0);
      make_token(token, 1 + random_below(16), 1'b0, 0, 63);
      fill(token, 16, 64, 127);
      pool_beat_gap[token] = 60;
      send(token);
      wait_quiet();
    end

    // Random traffic with gaps, withdrawn beats and data changing while a beat waits
    random_nonzeros = -1;
    random_tile = 2;
    zero_percent = 25;
    gap_percent = 30;
    change_waiting = 1'b1;
    random_traffic = 1'b1;
    repeat (1500) @(core_edge_done);
    wait_quiet();
    change_waiting = 1'b0;
    gap_percent = 0;
    zero_percent = 0;
    for (int slice = 0; slice < SLICES; slice++)
      if (zero_done_per_slice[slice] == 0)
        fail($sformatf("slice %0d never received an all-zero token", slice));
  endtask

  task automatic test_done_burst();
    int count;
    int token;
    int waits_before;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    for (int round = 0; round < 8; round++) begin
      if (round == 3)
        set_steal(-1, 1'b0);
      if (round == 4)
        set_steal(-1, 1'b1);
      clear_recent();
      order_check = 1'b1;
      // Tile 1 is loaded while the burst arrives, so every lane stalls and the tokens finish together
      load_tile(1, 8'(round + 1));
      count = 48 + 16 * (round % 4);
      for (int index = 0; index < count; index++)
        send_new(index % 5 == 4 ? 0 : 1 + random_below(2), 1'b0);
      wait_quiet();
      order_check = 1'b0;
    end

    // Tokens of every length, each ending in block 7 so it closes before its last
    // pair, with short loads that line up completions in slots freed out of order
    clear_recent();
    order_check = 1'b1;
    random_nonzeros = -1;
    random_tile = 0;
    tail_nonzero = 1'b1;
    random_traffic = 1'b1;
    for (int round = 0; round < 12; round++) begin
      if (round == 6)
        set_steal(-1, 1'b0);
      repeat (40 + random_below(40)) @(core_edge_done);
      load_tile(1, 8'(round), 16 + random_below(48));
    end
    wait_quiet();

    // The same with stealing off, so every token stays on one lane and ties are
    // judged exactly. Long tokens hold their slots while short ones come and go.
    short_percent = 70;
    random_traffic = 1'b1;
    for (int round = 0; round < 24; round++) begin
      repeat (30 + random_below(40)) @(core_edge_done);
      load_tile(1, 8'(round), 8 + random_below(32));
    end
    wait_quiet();
    short_percent = 0;
    set_steal(-1, 1'b1);
    order_check = 1'b0;
    tail_nonzero = 1'b0;

    // Tokens of one nonzero or of up to a hundred, all ending in block 7, pile up
    // behind loads. Long ones outlast their round, so slots are taken again in
    // many orders against their age, and each report is judged against the
    // cycle of its last pair.
    waits_before = delay_waits;
    for (int round = 0; round < 24; round++) begin
      if (round % 8 == 0)
        set_steal(-1, round % 16 == 8);
      load_tile(1, 8'(round + 20));
      repeat (random_below(100)) @(core_edge_done);
      for (int index = 0; index < 48; index++) begin
        if (random_below(10) < 7) begin
          make_token(token, 1, 1'b0, 112, 127);
        end else begin
          make_token(token, 4 + random_below(96), 1'b0);
          pool_values[token][8 * (112 + random_below(16)) +: 8] = random_nonzero_byte();
        end
        send(token);
      end
    end
    wait_quiet();
    set_steal(-1, 1'b1);
    $display("done_burst: %0d reports waited behind older ones in piled-up rounds", delay_waits - waits_before);
    if (delay_waits - waits_before < 250)
      fail("too few reports waited behind older ones to judge their order");

    $display("done_burst: longest run of done reports from one slice %0d, %0d reports judged against one with the same last-pair cycle",
      longest_done_run, order_ties);
    if (longest_done_run < 8)
      fail("no slice reported eight dones in consecutive cycles");
    if (order_ties < 100)
      fail("too few tokens finished together to judge the order of reports");
  endtask

  task automatic wait_in_flight(input int count);
    for (int edge_count = 0; edge_count < 3000; edge_count++) begin
      if (token_queue.size() == 0 && !driver_busy && weight_queue.size() == 0 && tokens_in_flight <= count)
        return;
      @(core_edge_done);
    end
    fail($sformatf("%0d tokens still in flight, expected %0d", tokens_in_flight, count));
  endtask

  // Stimulus only: tokens sent after all earlier ones are reported are dealt
  // round robin from deal_next, and a slice gives each new token its lowest
  // free slot. Each episode starts from a core reset, so every ring starts at
  // row 0 and the two dense tokens' rows never wrap. Stage one puts
  // one-nonzero fillers below slot oldest and a dense token in it, stage two
  // fillers in the free slots below slot second and a dense token in it, and
  // stage three dense tokens until the ring is full. A weight stream holds
  // every lane in each stage, so the fillers finish only between stages and
  // the two dense tokens, with stealing off, keep most of their rows unread. A ring head taken
  // from any other slot lets the third stage overwrite them.
  localparam int HEAD_DISTANCE [SLICES] = '{3, 4, -4, -3};
  localparam int HEAD_FILLERS = SLOTS - 1;
  localparam int HEAD_DENSE = SLOTS + 2;

  task automatic ring_head_episode(input int oldest, input int second [SLICES]);
    int first_slice;
    int position [SLICES];
    longint stalls_before;

    core_reset_pulse(0.3375 * period_ns, 4.5 * period_ns);
    @(core_edge_done);
    while (rst_n !== 1'b1 || core_rise_edges <= 4)
      @(core_edge_done);
    wait_ready();
    set_steal(-1, 1'b0);
    load_tile(0, 8'(oldest));
    wait_weights();
    first_slice = deal_next;

    weight_stream(1, 8'(oldest), SLICES * 2 * (oldest + 1) + 24, 4);
    for (int index = 0; index < SLICES * (oldest + 1); index++)
      send_new(index / SLICES == oldest ? CHANNELS : 1, 1'b0);
    wait_in_flight(SLICES);

    for (int slice = 0; slice < SLICES; slice++)
      position[slice] = second[slice] < oldest ? second[slice] : second[slice] - 1;
    weight_stream(1, 8'(oldest + 16), SLICES * 2 * HEAD_FILLERS + 24, 4);
    for (int index = 0; index < SLICES * HEAD_FILLERS; index++)
      send_new(index / SLICES == position[(first_slice + index) % SLICES] ? CHANNELS : 1, 1'b0);
    wait_in_flight(2 * SLICES);

    stalls_before = stall_cycles;
    weight_stream(1, 8'(oldest + 32), SLICES * 2 * HEAD_DENSE + 48, 4);
    for (int index = 0; index < SLICES * HEAD_DENSE; index++)
      send_new(CHANNELS, 1'b0);
    wait_quiet();
    if (stall_cycles == stalls_before)
      fail($sformatf("the ring never filled behind oldest slot %0d", oldest));
  endtask

  task automatic test_ring_full();
    longint stalls_before;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();
    for (int pass = 0; pass < 3; pass++) begin
      set_steal(-1, pass > 0);
      // Long tokens hold the ring head while one-nonzero tokens finish behind them
      for (int index = 0; index < 4; index++)
        send_new(CHANNELS, 1'b0);
      for (int index = 0; index < 28; index++)
        send_new(1, 1'b0);
      while (token_queue.size() > 0 || driver_busy)
        @(core_edge_done);
      repeat (30) @(core_edge_done);
      // Loading both tiles stalls every lane for 256 cycles while dense tokens
      // fill the ring. Tile 0 gets its own rows again, so its tokens see no change.
      // The last pass mixes token lengths, so the ring fills at many row counts.
      stalls_before = stall_cycles;
      load_tile(1, 8'(pass + 1));
      load_tile(0, 0);
      for (int index = 0; index < 128; index++)
        send_new(pass < 2 ? CHANNELS : 16 + random_below(CHANNELS - 15), 1'b0);
      wait_quiet();
      $display("ring_full pass %0d: act_ready held a beat for %0d cycles", pass, stall_cycles - stalls_before);
      if (stall_cycles == stalls_before)
        fail("act_ready never fell while the lanes were stalled and the ring filled");
    end

    // Rows of finished tokens stay held behind an old token at the ring head,
    // so the ring fills before the slots do. A weight stream busy three cycles
    // in four lets the head token advance slowly while the short ones finish.
    set_steal(-1, 1'b0);
    stalls_before = stall_cycles;
    weight_stream(1, 8'd9, 640, 3);
    for (int index = 0; index < 4; index++)
      send_new(CHANNELS, 1'b0);
    for (int index = 0; index < 160; index++)
      send_new(1, 1'b0);
    for (int index = 0; index < 64; index++)
      send_new(CHANNELS, 1'b0);
    wait_quiet();
    $display("ring_full with held rows: act_ready held a beat for %0d cycles", stall_cycles - stalls_before);
    if (stall_cycles == stalls_before)
      fail("act_ready never fell while held rows and dense tokens filled the ring");

    // Short and long tokens with frequent short loads keep the ring and the
    // slots near full while ages and slot numbers drift apart
    stalls_before = stall_cycles;
    clear_recent();
    order_check = 1'b1;
    tail_nonzero = 1'b1;
    short_percent = 60;
    random_tile = 0;
    random_traffic = 1'b1;
    for (int round = 0; round < 60; round++) begin
      repeat (20 + random_below(60)) @(core_edge_done);
      load_tile(1, 8'(round), 8 + random_below(56));
    end
    wait_quiet();
    order_check = 1'b0;
    tail_nonzero = 1'b0;
    short_percent = 0;
    $display("ring_full with mixed traffic: act_ready held a beat for %0d cycles", stall_cycles - stalls_before);
    if (stall_cycles == stalls_before)
      fail("act_ready never fell in mixed traffic with frequent loads");
    set_steal(-1, 1'b1);

    // Every slot of every slice is once the oldest token at the ring head, with
    // the next oldest three or four slots above or below it, the distance
    // rotating over the slices
    for (int oldest = 0; oldest < SLOTS; oldest++) begin
      int second [SLICES];
      for (int slice = 0; slice < SLICES; slice++)
        second[slice] = (oldest + SLOTS + HEAD_DISTANCE[(slice + oldest) % SLICES]) % SLOTS;
      ring_head_episode(oldest, second);
    end
    set_steal(-1, 1'b1);
  endtask

  task automatic test_weight_load();
    longint without_load;
    longint with_load;
    int token;
    load_tile(0, 0);
    load_tile(1, 0);
    wait_weights();

    // Tile 1 is loaded while tokens use tile 0
    random_nonzeros = 64;
    random_tile = 0;
    random_traffic = 1'b1;
    repeat (300) @(core_edge_done);
    measure_pairs = 0;
    measure_from = cycle + 1;
    measure_to = measure_from + 128;
    while (cycle < measure_to + 1)
      @(core_edge_done);
    without_load = measure_pairs;
    measure_pairs = 0;
    load_tile(1, 1);
    measure_from = cycle + 1;
    measure_to = measure_from + 128;
    while (cycle < measure_to + 1)
      @(core_edge_done);
    with_load = measure_pairs;
    $display("weight_load: %0d pairs in 128 cycles with no load, %0d during a 128-row load, %0d lost (the specification allows up to 4,096)",
      without_load, with_load, without_load - with_load);
    wait_weights();

    // Tile 0 is loaded while tokens use tile 1
    random_tile = 1;
    repeat (100) @(core_edge_done);
    load_tile(0, 2);
    wait_weights();
    random_tile = 2;
    random_nonzeros = -1;
    repeat (400) @(core_edge_done);
    wait_quiet();

    // A row written at the edge that takes a token's first beat is the one it carries
    load_tile(1, 3);
    make_token(token, 1, 1'b1, 127, 127);
    pool_pre_gap[token] = 127;
    send(token);
    send_new(CHANNELS, 1'b1);
    wait_quiet();
    random_traffic = 1'b1;
    repeat (300) @(core_edge_done);
  endtask

  // Watchdog

  initial begin
    #60000;
    $display("BENCH FAIL: %s watchdog at %0t", test_name, $realtime);
    $error("bench failed");
    $finish;
  end

  initial begin
    int seed;
    for (int slice = 0; slice < SLICES; slice++) begin
      steal_en[slice] = 1'b1;
      steal_known_since[slice] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < HISTORY; index++)
        history_cycle[slice][index] = -1;
    for (int row = 0; row < ROWS; row++) begin
      weight_table[row] = '0;
      weight_written[row] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    foreach (test_name[index])
      random_state = random_state ^ (32'(test_name[index]) << (index % 24));
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "regs": test_regs();
      "steal": test_steal();
      "claim_push": test_claim_push();
      "zeros": test_zeros();
      "done_burst": test_done_burst();
      "ring_full": test_ring_full();
      "weight_load": test_weight_load();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
