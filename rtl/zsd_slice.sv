// Hardened slice of the zero-skip dispatcher. Blocks from the spine pass zero
// detect, the prefix sum and the compaction crossbar into the staging window,
// whose rows hold each token's list of nonzero entries in four entry banks.
// Dispatch lanes claim tokens in order, read the lists, and issue each entry
// with its weight row. Idle lanes steal the upper half of the longest list.
module zsd_slice #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [127:0]        in_data,
  input  logic [7:0]          in_tag,
  input  logic                in_tile,
  input  logic [2:0]          in_block,
  input  logic                in_last,
  output logic                in_credit,

  input  logic                wgt_valid,
  input  logic [7:0]          wgt_addr,
  input  logic [63:0]         wgt_data,

  output logic [8*LANES-1:0]  out_value,
  output logic [64*LANES-1:0] out_weight,
  output logic [4*LANES-1:0]  out_slot,
  output logic                out_done_valid,
  output logic [3:0]          out_done_slot,
  output logic [7:0]          out_done_tag,

  input  logic                cfg_valid,
  input  logic [5:0]          cfg_addr,
  input  logic [15:0]         cfg_wdata,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // rst_n is already synchronous to clk and is registered once here
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Chains are stitched in layout
  assign scan_out = 8'd0;

  // Configuration
  logic steal_enable;

  zsd_slice_config u_config (
    .clk          (clk),
    .reset        (reset),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .steal_enable (steal_enable)
  );

  // Weight rows
  logic        weight_write;
  logic [7:0]  weight_address;
  logic [63:0] weight_data;

  always_ff @(posedge clk) begin
    if (reset)
      weight_write <= 1'b0;
    else
      weight_write <= wgt_valid;
  end

  always_ff @(posedge clk) begin
    weight_address <= wgt_addr;
    weight_data    <= wgt_data;
  end

  // Input buffer, zero detect and the detect register
  logic [3:0]   free_slot;
  logic [4:0]   free_count;
  logic [6:0]   used_rows;

  logic         detect_valid;
  logic         detect_start;
  logic         detect_last;
  logic [7:0]   detect_tag;
  logic         detect_tile;
  logic [2:0]   detect_block;
  logic [127:0] detect_data;
  logic [15:0]  detect_bitmap;

  logic              prefix_valid;
  logic              prefix_start;
  logic              prefix_last;
  logic [7:0]        prefix_tag;
  logic              prefix_tile;
  logic [4:0]        prefix_count;
  logic [15:0][14:0] packed_entry;

  zsd_slice_input u_input (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .in_tile       (in_tile),
    .in_block      (in_block),
    .in_last       (in_last),
    .in_credit     (in_credit),
    .free_slots    (free_count),
    .used_rows     (used_rows),
    .prefix_valid  (prefix_valid),
    .prefix_start  (prefix_start),
    .detect_valid  (detect_valid),
    .detect_start  (detect_start),
    .detect_last   (detect_last),
    .detect_tag    (detect_tag),
    .detect_tile   (detect_tile),
    .detect_block  (detect_block),
    .detect_data   (detect_data),
    .detect_bitmap (detect_bitmap)
  );

  // Prefix sum and compaction
  zsd_prefix_sum u_prefix_sum (
    .clk           (clk),
    .reset         (reset),
    .detect_valid  (detect_valid),
    .detect_start  (detect_start),
    .detect_last   (detect_last),
    .detect_tag    (detect_tag),
    .detect_tile   (detect_tile),
    .detect_block  (detect_block),
    .detect_data   (detect_data),
    .detect_bitmap (detect_bitmap),
    .prefix_valid  (prefix_valid),
    .prefix_start  (prefix_start),
    .prefix_last   (prefix_last),
    .prefix_tag    (prefix_tag),
    .prefix_tile   (prefix_tile),
    .prefix_count  (prefix_count),
    .packed_entry  (packed_entry)
  );

  // Staging window and row writes
  logic            alloc_valid;
  logic [3:0]      alloc_slot;
  logic [7:0]      alloc_tag;
  logic            alloc_tile;
  logic [6:0]      alloc_row;
  logic            alloc_entries;
  logic            alloc_closed;
  logic [6:0]      ring_tail;
  logic            row_write;
  logic [6:0]      row_address;
  logic [3:0][63:0] row_data;
  logic [3:0]      update_slot;
  logic [7:0]      update_count;
  logic            update_close;

  zsd_staging u_staging (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .prefix_valid  (prefix_valid),
    .prefix_start  (prefix_start),
    .prefix_last   (prefix_last),
    .prefix_tag    (prefix_tag),
    .prefix_tile   (prefix_tile),
    .prefix_count  (prefix_count),
    .packed_entry  (packed_entry),
    .free_slot     (free_slot),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_tag     (alloc_tag),
    .alloc_tile    (alloc_tile),
    .alloc_row     (alloc_row),
    .alloc_entries (alloc_entries),
    .alloc_closed  (alloc_closed),
    .ring_tail     (ring_tail),
    .row_write     (row_write),
    .row_address   (row_address),
    .row_data      (row_data),
    .update_slot   (update_slot),
    .update_count  (update_count),
    .update_close  (update_close)
  );

  // Token slots
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][3:0] issue_slot;
  logic [15:0]           report_slot;
  logic [15:0]           slot_pending;
  logic [15:0]           slot_closed;
  logic [15:0][7:0]      slot_tag;
  logic [15:0][7:0]      slot_written;
  logic [15:0][15:0]     slot_older;

  zsd_slot_table #(
    .LANES (LANES)
  ) u_slot_table (
    .clk          (clk),
    .reset        (reset),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_tag    (alloc_tag),
    .alloc_row    (alloc_row),
    .alloc_closed (alloc_closed),
    .update_valid (row_write),
    .update_slot  (update_slot),
    .update_count (update_count),
    .update_close (update_close),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .report_slot  (report_slot),
    .ring_tail    (ring_tail),
    .free_slot    (free_slot),
    .free_count   (free_count),
    .used_rows    (used_rows),
    .slot_pending (slot_pending),
    .slot_closed  (slot_closed),
    .slot_tag     (slot_tag),
    .slot_written (slot_written),
    .slot_older   (slot_older)
  );

  // Done reports
  zsd_done_report u_done_report (
    .clk            (clk),
    .reset          (reset),
    .slot_pending   (slot_pending),
    .slot_older     (slot_older),
    .slot_tag       (slot_tag),
    .report_slot    (report_slot),
    .out_done_valid (out_done_valid),
    .out_done_slot  (out_done_slot),
    .out_done_tag   (out_done_tag)
  );

  // Claims
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] claim;
  logic [3:0]       claim_slot;
  logic [6:0]       claim_row;
  logic             claim_tile;
  logic [7:0]       claim_written;
  logic [7:0]       claim_limit;
  logic             claim_closed;
  logic             token_waiting;

  zsd_claim_queue #(
    .LANES (LANES)
  ) u_claim_queue (
    .clk           (clk),
    .reset         (reset),
    .push          (alloc_valid && alloc_entries),
    .push_slot     (alloc_slot),
    .push_row      (alloc_row),
    .push_tile     (alloc_tile),
    .slot_closed   (slot_closed),
    .slot_written  (slot_written),
    .update_valid  (row_write),
    .update_slot   (update_slot),
    .update_count  (update_count),
    .update_close  (update_close),
    .lane_ready    (lane_ready),
    .claim         (claim),
    .claim_slot    (claim_slot),
    .claim_row     (claim_row),
    .claim_tile    (claim_tile),
    .claim_written (claim_written),
    .claim_limit   (claim_limit),
    .claim_closed  (claim_closed),
    .token_waiting (token_waiting)
  );

  // Steals
  logic [LANES-1:0]      list_closed;
  logic [LANES-1:0][7:0] list_pointer;
  logic [LANES-1:0][7:0] list_limit;
  logic [LANES-1:0][3:0] list_slot;
  logic [LANES-1:0]      list_tile;
  logic [LANES-1:0][6:0] list_row_base;
  logic [LANES-1:0]      steal_take;
  logic [LANES-1:0]      steal_cut;
  logic [7:0]            steal_split;
  logic [3:0]            steal_slot;
  logic                  steal_tile;
  logic [6:0]            steal_row_base;
  logic [6:0]            steal_row;
  logic [7:0]            steal_limit;

  zsd_steal_arbiter #(
    .LANES (LANES)
  ) u_steal_arbiter (
    .clk            (clk),
    .reset          (reset),
    .steal_enable   (steal_enable),
    .token_waiting  (token_waiting),
    .lane_ready     (lane_ready),
    .list_closed    (list_closed),
    .list_pointer   (list_pointer),
    .list_limit     (list_limit),
    .list_slot      (list_slot),
    .list_tile      (list_tile),
    .list_row_base  (list_row_base),
    .steal_take     (steal_take),
    .steal_cut      (steal_cut),
    .steal_split    (steal_split),
    .steal_slot     (steal_slot),
    .steal_tile     (steal_tile),
    .steal_row_base (steal_row_base),
    .steal_row      (steal_row),
    .steal_limit    (steal_limit)
  );

  // Entry banks
  logic [LANES-1:0]      read_request;
  logic [LANES-1:0][1:0] read_bank;
  logic [LANES-1:0][6:0] read_row;
  logic [LANES-1:0]      read_grant;
  logic [3:0]            bank_read;
  logic [3:0][6:0]       bank_row;
  logic [3:0][63:0]      bank_data;

  zsd_bank_arbiter #(
    .LANES (LANES)
  ) u_bank_arbiter (
    .clk          (clk),
    .reset        (reset),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_grant   (read_grant),
    .bank_read    (bank_read),
    .bank_row     (bank_row)
  );

  for (genvar b = 0; b < 4; b++) begin : g_entry_bank
    zsd_entry_bank u_entry_bank (
      .clk          (clk),
      .write_enable (row_write),
      .write_row    (row_address),
      .write_data   (row_data[b]),
      .read_enable  (bank_read[b]),
      .read_row     (bank_row[b]),
      .read_data    (bank_data[b])
    );
  end

  // Dispatch lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    zsd_lane u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .claim          (claim[l]),
      .claim_slot     (claim_slot),
      .claim_row      (claim_row),
      .claim_tile     (claim_tile),
      .claim_written  (claim_written),
      .claim_limit    (claim_limit),
      .claim_closed   (claim_closed),
      .steal_take     (steal_take[l]),
      .steal_cut      (steal_cut[l]),
      .steal_split    (steal_split),
      .steal_slot     (steal_slot),
      .steal_tile     (steal_tile),
      .steal_row_base (steal_row_base),
      .steal_row      (steal_row),
      .steal_limit    (steal_limit),
      .update_valid   (row_write),
      .update_slot    (update_slot),
      .update_count   (update_count),
      .update_close   (update_close),
      .read_request   (read_request[l]),
      .read_bank      (read_bank[l]),
      .read_row       (read_row[l]),
      .read_grant     (read_grant[l]),
      .bank_data      (bank_data),
      .weight_write   (weight_write),
      .weight_address (weight_address),
      .weight_data    (weight_data),
      .ready          (lane_ready[l]),
      .list_closed    (list_closed[l]),
      .list_pointer   (list_pointer[l]),
      .list_limit     (list_limit[l]),
      .list_slot      (list_slot[l]),
      .list_tile      (list_tile[l]),
      .list_row_base  (list_row_base[l]),
      .issue_valid    (issue_valid[l]),
      .issue_slot     (issue_slot[l]),
      .egress_value   (out_value[8*l +: 8]),
      .egress_weight  (out_weight[64*l +: 64]),
      .egress_slot    (out_slot[4*l +: 4])
    );
  end

endmodule
