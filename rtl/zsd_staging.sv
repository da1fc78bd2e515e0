// Staging window of two rows of 16 entries. A block's packed entries are
// rotated to the token's write pointer and land in the row that holds the
// pointer and, when they cross its end, in the next row. One row goes to the
// entry banks each cycle, the older one first, and its write publishes the
// token's written count and, for the token's newest row, its closing. A block
// adds at most one row, so no more than two rows ever wait, and a half takes a
// new row only while its old row is being written out.
module zsd_staging (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              prefix_valid,
  input  logic              prefix_start,
  input  logic              prefix_last,
  input  logic [7:0]        prefix_tag,
  input  logic              prefix_tile,
  input  logic [4:0]        prefix_count,
  input  logic [15:0][14:0] packed_entry,

  input  logic [3:0]        free_slot,
  output logic              alloc_valid,
  output logic [3:0]        alloc_slot,
  output logic [7:0]        alloc_tag,
  output logic              alloc_tile,
  output logic [6:0]        alloc_row,
  output logic              alloc_entries,
  output logic              alloc_closed,
  output logic [6:0]        ring_tail,

  output logic              row_write,
  output logic [6:0]        row_address,
  output logic [3:0][63:0]  row_data,
  output logic [3:0]        update_slot,
  output logic [7:0]        update_count,
  output logic              update_close
);

  logic [7:0] write_pointer;
  logic [3:0] token_slot;
  logic [6:0] tail;
  logic [6:0] newest_row;

  // Write pointer
  logic [3:0] slot_now;
  logic [7:0] pointer_after;
  logic       has_entries;
  logic       row_open;
  logic       crossing;
  logic       new_row;
  logic [6:0] first_row;
  logic       first_half;
  logic       second_half;

  assign slot_now      = prefix_start ? free_slot : token_slot;
  assign pointer_after = write_pointer + {3'd0, prefix_count};
  assign has_entries   = prefix_count != 5'd0;
  assign row_open      = write_pointer[3:0] != 4'd0;
  assign crossing      = row_open && ({1'b0, write_pointer[3:0]} + prefix_count > 5'd16);
  assign new_row       = prefix_valid && has_entries && (!row_open || crossing);
  assign first_row     = row_open ? newest_row : tail;
  assign first_half    = first_row[0];
  assign second_half   = tail[0];

  // The pointer returns to zero as its token closes, ready for the next one
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= 8'd0;
    else if (prefix_valid)
      write_pointer <= prefix_last ? 8'd0 : pointer_after;
  end

  always_ff @(posedge clk) begin
    if (prefix_valid)
      token_slot <= slot_now;
    if (new_row)
      newest_row <= tail;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tail <= '0;
    else if (new_row)
      tail <= tail + 7'd1;
  end

  assign ring_tail = tail;

  // Slot allocation
  assign alloc_valid   = prefix_valid && prefix_start;
  assign alloc_slot    = free_slot;
  assign alloc_tag     = prefix_tag;
  assign alloc_tile    = prefix_tile;
  assign alloc_row     = tail;
  assign alloc_entries = has_entries;
  assign alloc_closed  = prefix_last && !has_entries;

  // Rotation to the write pointer
  logic [15:0][14:0] rotate_entry [5];

  always_comb begin
    rotate_entry[0] = packed_entry;
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 16; i++) begin
        if (write_pointer[step])
          rotate_entry[step+1][i] = rotate_entry[step][(i + 16 - (1 << step)) % 16];
        else
          rotate_entry[step+1][i] = rotate_entry[step][i];
      end
    end
  end

  // Column i takes packed entry (i - pointer) mod 16 when that entry exists.
  // Entries at or above the pointer's column stay in the first row, and the
  // ones that wrapped below it belong to the next row.
  logic [31:0] write_enable;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] entry_index;
      logic       occupied;
      logic       half;

      entry_index = 4'(i) - write_pointer[3:0];
      occupied    = {1'b0, entry_index} < prefix_count;
      half        = (4'(i) >= write_pointer[3:0]) ? first_half : second_half;
      write_enable[i]      = prefix_valid && occupied && !half;
      write_enable[16 + i] = prefix_valid && occupied && half;
    end
  end

  // Window entries, each behind its own clock gate
  logic [14:0] window [32];

  for (genvar p = 0; p < 32; p++) begin : g_entry
    logic        entry_clock;
    logic [14:0] entry;

    zsd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= rotate_entry[4][p % 16];
    end

    assign window[p] = entry;
  end

  // End flags
  logic [3:0]  last_entry;
  logic        end_half;
  logic [4:0]  end_position;
  logic        end_set;
  logic [31:0] window_end;

  assign last_entry   = 4'(pointer_after - 8'd1);
  assign end_half     = has_entries ? (crossing ? second_half : first_half) : newest_row[0];
  assign end_position = {end_half, last_entry};
  assign end_set      = prefix_valid && prefix_last && pointer_after != 8'd0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (end_set && end_position == 5'(p))
        window_end[p] <= 1'b1;
      else if (write_enable[p])
        window_end[p] <= 1'b0;
    end
  end

  // Row state of each half
  logic [1:0]       half_dirty;
  logic [1:0]       half_close;
  logic [1:0][6:0]  half_row;
  logic [1:0][3:0]  half_slot;
  logic [1:0][7:0]  half_count;
  logic             older_half;
  logic             write_half;
  logic             close_only;
  logic [7:0]       first_row_end;

  assign close_only    = prefix_valid && prefix_last && !has_entries && !prefix_start;
  assign first_row_end = {write_pointer[7:4] + 4'd1, 4'd0};

  logic [1:0] touch_first;
  logic [1:0] touch_second;
  logic [1:0] touch_close;
  logic [1:0] written_now;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      touch_first[h]  = prefix_valid && has_entries && first_half == 1'(h);
      touch_second[h] = prefix_valid && crossing && second_half == 1'(h);
      touch_close[h]  = close_only && newest_row[0] == 1'(h);
      written_now[h]  = row_write && write_half == 1'(h);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (touch_first[h]) begin
        half_row[h]   <= first_row;
        half_slot[h]  <= slot_now;
        half_count[h] <= crossing ? first_row_end : pointer_after;
        half_close[h] <= prefix_last && !crossing;
      end
      if (touch_second[h]) begin
        half_row[h]   <= tail;
        half_slot[h]  <= slot_now;
        half_count[h] <= pointer_after;
        half_close[h] <= prefix_last;
      end
      if (touch_close[h])
        half_close[h] <= 1'b1;
    end
  end

  // Dirty rows and the half to write next. A new row always goes to the
  // tail's half, so the other half is older. The choice is kept in a register
  // because it selects every bit of the row write.
  logic [1:0] dirty_next;
  logic       older_next;

  assign dirty_next = touch_first | touch_second | touch_close | (half_dirty & ~written_now);
  assign older_next = new_row ? !tail[0] : older_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_dirty <= 2'b00;
      write_half <= 1'b0;
    end else begin
      half_dirty <= dirty_next;
      write_half <= (dirty_next[0] && dirty_next[1]) ? older_next : dirty_next[1];
    end
  end

  always_ff @(posedge clk) begin
    older_half <= older_next;
  end

  // Row write. New entries may land in the half that is written at the same
  // edge, and the bank then takes the half as it was before that edge.
  assign row_write    = half_dirty != 2'b00;
  assign row_address  = half_row[write_half];
  assign update_slot  = half_slot[write_half];
  assign update_count = half_count[write_half];
  assign update_close = half_close[write_half];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        row_data[b][16*j +: 16] = {window_end[{write_half, 4'(4*b + j)}], window[{write_half, 4'(4*b + j)}]};
      end
    end
  end

  // The stored end flag sits on the newest entry of a closing row
  logic [3:0] closing_entry;

  assign closing_entry = 4'(update_count - 8'd1);

  // Checked only once the reset has acted, because the state is random before
  // it. Synthesis drops the flag with the assertion.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && row_write && update_close)
      assert (window_end[{write_half, closing_entry}]);
  end

endmodule
