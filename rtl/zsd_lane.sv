// Dispatch lane. The lane reads its list one word at a time into a buffer of
// two words and issues one entry a cycle: the entry's {tile, channel} addresses
// the lane's weight bank, and a cycle later value, weight row and slot enter
// the egress register. The fetch context (slot, read pointer, limit) moves to
// the next token, by a claim or a steal, while the buffer still drains the
// last one, so a lane issues without a gap between tokens.
module zsd_lane (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            claim,
  input  logic [3:0]      claim_slot,
  input  logic [6:0]      claim_row,
  input  logic            claim_tile,
  input  logic [7:0]      claim_written,
  input  logic [7:0]      claim_limit,
  input  logic            claim_closed,

  input  logic            steal_take,
  input  logic            steal_cut,
  input  logic [7:0]      steal_split,
  input  logic [3:0]      steal_slot,
  input  logic            steal_tile,
  input  logic [6:0]      steal_row_base,
  input  logic [6:0]      steal_row,
  input  logic [7:0]      steal_limit,

  input  logic            update_valid,
  input  logic [3:0]      update_slot,
  input  logic [7:0]      update_count,
  input  logic            update_close,

  output logic            read_request,
  output logic [1:0]      read_bank,
  output logic [6:0]      read_row,
  input  logic            read_grant,
  input  logic [3:0][63:0] bank_data,

  input  logic            weight_write,
  input  logic [7:0]      weight_address,
  input  logic [63:0]     weight_data,

  output logic            ready,
  output logic            list_closed,
  output logic [7:0]      list_pointer,
  output logic [7:0]      list_limit,
  output logic [3:0]      list_slot,
  output logic            list_tile,
  output logic [6:0]      list_row_base,

  output logic            issue_valid,
  output logic [3:0]      issue_slot,

  output logic [7:0]      egress_value,
  output logic [63:0]     egress_weight,
  output logic [3:0]      egress_slot
);

  // Fetch context
  logic [3:0] slot;
  logic       tile;
  logic [6:0] row_base;
  logic [6:0] fetch_row;
  logic [7:0] read_pointer;
  logic [7:0] limit;
  logic       closed;
  logic       more;

  assign ready = closed && !more;

  // A claim supplies the context for this cycle's read as well. The read
  // stops at the written count already stored, because a row written at this
  // edge is not yet in the bank for a read at the same edge.
  logic [7:0] context_pointer;
  logic [7:0] context_limit;
  logic [6:0] context_row;
  logic [3:0] context_slot;
  logic       context_tile;

  assign context_pointer = claim ? 8'd0 : read_pointer;
  assign context_limit   = claim ? claim_written : limit;
  assign context_row     = claim ? claim_row : fetch_row;
  assign context_slot    = claim ? claim_slot : slot;
  assign context_tile    = claim ? claim_tile : tile;

  // Read request, never past the limit and never past the current word. The
  // pointer never passes the limit, so equality tests stand for the order,
  // and whether entries are left is kept in a register of its own.
  logic [1:0] word_valid;
  logic       pending_valid;
  logic       buffer_space;
  logic       limit_in_word;
  logic [7:0] word_end;
  logic [7:0] after_read;
  logic [6:0] row_after_read;

  assign buffer_space   = 2'(word_valid[0]) + 2'(word_valid[1]) + 2'(pending_valid) < 2'd2;
  assign read_request   = buffer_space && (claim || more);
  assign read_bank      = context_pointer[3:2];
  assign read_row       = context_row;
  assign limit_in_word  = context_limit[7:2] == context_pointer[7:2];
  assign word_end       = {context_pointer[7:2] + 6'd1, 2'b00};
  assign after_read     = limit_in_word ? context_limit : word_end;
  assign row_after_read = (after_read[3:0] == 4'd0) ? context_row + 7'd1 : context_row;

  // Context update
  logic       snoop;
  logic [7:0] pointer_next;
  logic [7:0] limit_next;
  logic       closed_next;

  assign snoop = update_valid && update_slot == slot && !closed;

  always_comb begin
    pointer_next = read_pointer;
    limit_next   = limit;
    closed_next  = closed;
    if (steal_take) begin
      pointer_next = steal_split;
      limit_next   = steal_limit;
      closed_next  = 1'b1;
    end else begin
      if (read_grant)
        pointer_next = after_read;
      else if (claim)
        pointer_next = 8'd0;

      if (steal_cut)
        limit_next = steal_split;
      else if (claim)
        limit_next = claim_limit;
      else if (snoop)
        limit_next = update_count;

      if (claim)
        closed_next = claim_closed;
      else if (snoop)
        closed_next = update_close;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      limit        <= 8'd0;
      closed       <= 1'b1;
      more         <= 1'b0;
    end else begin
      read_pointer <= pointer_next;
      limit        <= limit_next;
      closed       <= closed_next;
      more         <= pointer_next != limit_next;
    end
  end

  always_ff @(posedge clk) begin
    if (steal_take) begin
      slot      <= steal_slot;
      tile      <= steal_tile;
      row_base  <= steal_row_base;
      fetch_row <= steal_row;
    end else begin
      if (claim) begin
        slot     <= claim_slot;
        tile     <= claim_tile;
        row_base <= claim_row;
      end
      if (read_grant)
        fetch_row <= row_after_read;
      else if (claim)
        fetch_row <= claim_row;
    end
  end

  assign list_closed   = closed;
  assign list_pointer  = read_pointer;
  assign list_limit    = limit;
  assign list_slot     = slot;
  assign list_tile     = tile;
  assign list_row_base = row_base;

  // Read in flight
  logic [1:0] pending_bank;
  logic [1:0] pending_start;
  logic [2:0] pending_end;
  logic [3:0] pending_slot;
  logic       pending_tile;

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= read_grant;
  end

  always_ff @(posedge clk) begin
    pending_bank  <= read_bank;
    pending_start <= context_pointer[1:0];
    pending_end   <= {after_read[1:0] == 2'd0, after_read[1:0]};
    pending_slot  <= context_slot;
    pending_tile  <= context_tile;
  end

  // Lane buffer, two words each behind a clock gate
  logic             write_select;
  logic             read_select;
  logic [1:0]       word_load;
  logic [63:0]      arriving;
  logic [1:0][59:0] word_data;
  logic [1:0][2:0]  word_end_position;
  logic [1:0][3:0]  word_slot;
  logic [1:0]       word_tile;
  logic [1:0][1:0]  word_position;

  assign arriving = bank_data[pending_bank];

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic        word_clock;
    logic [59:0] data;
    logic [2:0]  end_position;
    logic [3:0]  word_slot_held;
    logic        word_tile_held;

    assign word_load[w] = pending_valid && write_select == 1'(w);

    zsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    // The stored end flags are not needed here
    always_ff @(posedge word_clock) begin
      data           <= {arriving[62:48], arriving[46:32], arriving[30:16], arriving[14:0]};
      end_position   <= pending_end;
      word_slot_held <= pending_slot;
      word_tile_held <= pending_tile;
    end

    assign word_data[w]         = data;
    assign word_end_position[w] = end_position;
    assign word_slot[w]         = word_slot_held;
    assign word_tile[w]         = word_tile_held;
  end

  // Head entry
  logic        head_valid;
  logic [1:0]  head_position;
  logic [14:0] head_entry;
  logic        head_last;
  logic [3:0]  head_slot;
  logic        head_tile;
  logic        fire;

  assign head_valid    = word_valid[read_select];
  assign head_position = word_position[read_select];
  assign head_entry    = word_data[read_select][15*head_position +: 15];
  assign head_last     = {1'b0, head_position} + 3'd1 == word_end_position[read_select];
  assign head_slot     = word_slot[read_select];
  assign head_tile     = word_tile[read_select];

  // A weight write holds the bank's only port
  assign fire = head_valid && !weight_write;


  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (word_load[w])
        word_position[w] <= pending_start;
      else if (fire && read_select == 1'(w))
        word_position[w] <= word_position[w] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid   <= 2'b00;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (word_load[w])
          word_valid[w] <= 1'b1;
        else if (fire && head_last && read_select == 1'(w))
          word_valid[w] <= 1'b0;
      end
      if (pending_valid)
        write_select <= !write_select;
      if (fire && head_last)
        read_select <= !read_select;
    end
  end

  // Weight bank
  logic [63:0] weight_row;

  zsd_weight_bank u_weight_bank (
    .clk        (clk),
    .enable     (fire || weight_write),
    .write      (weight_write),
    .address    (weight_write ? weight_address : {head_tile, head_entry[14:8]}),
    .write_data (weight_data),
    .read_data  (weight_row)
  );

  // Issue stage
  logic [7:0] issue_value;
  logic [3:0] issue_slot_held;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= fire;
  end

  always_ff @(posedge clk) begin
    issue_value     <= head_entry[7:0];
    issue_slot_held <= head_slot;
  end

  assign issue_slot = issue_slot_held;

  // Egress register. Its gate stays open for one cycle after the last pair,
  // and through reset, so that it is left holding zero.
  logic egress_busy;
  logic egress_clock;

  always_ff @(posedge clk) begin
    if (reset)
      egress_busy <= 1'b0;
    else
      egress_busy <= issue_valid;
  end

  zsd_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (issue_valid || egress_busy || reset),
    .test_enable (scan_en),
    .gated_clk   (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    egress_value  <= issue_valid ? issue_value : 8'd0;
    egress_weight <= issue_valid ? weight_row : 64'd0;
    egress_slot   <= issue_valid ? issue_slot_held : 4'd0;
  end

endmodule
