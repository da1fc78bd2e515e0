// Token dealer. The slice for the next token is chosen a cycle ahead, round
// robin among the slices whose deal buffer has room for a whole token, so that
// act_ready and the choice both come from registers. All beats of a token go to
// the slice chosen when its first beat is taken.
module zsd_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         first_taken,
  output logic         room,
  output logic [1:0]   deal_slice,

  input  logic         beat_write,
  input  logic         beat_skip,
  input  logic [1:0]   beat_slice,
  input  logic [511:0] beat_data,
  input  logic [3:0]   beat_mask,
  input  logic         beat_second,
  input  logic [7:0]   beat_tag,
  input  logic         beat_tile,

  output logic [3:0]   link_valid,
  output logic [511:0] link_data,
  output logic [31:0]  link_tag,
  output logic [3:0]   link_tile,
  output logic [11:0]  link_block,
  output logic [3:0]   link_last,
  input  logic [3:0]   link_credit
);

  logic [3:0] slice_room;
  logic [1:0] next_slice;
  logic [1:0] round_robin;
  logic [1:0] candidate;

  // Deal buffers
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    zsd_deal_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .reserve       (first_taken & (deal_slice == 2'(slice))),
      .skip          (beat_skip & (beat_slice == 2'(slice))),
      .write         (beat_write & (beat_slice == 2'(slice))),
      .beat_data     (beat_data),
      .beat_mask     (beat_mask),
      .beat_second   (beat_second),
      .beat_tag      (beat_tag),
      .beat_tile     (beat_tile),
      .room          (slice_room[slice]),
      .link_valid    (link_valid[slice]),
      .link_data     (link_data[128*slice +: 128]),
      .link_tag      (link_tag[8*slice +: 8]),
      .link_tile     (link_tile[slice]),
      .link_block    (link_block[3*slice +: 3]),
      .link_last     (link_last[slice]),
      .credit_return (link_credit[slice])
    );
  end

  // Slice choice, searching from the slice after the last one dealt to
  assign room = |slice_room;

  always_comb begin
    next_slice = round_robin;
    for (int step = 3; step >= 0; step--) begin
      candidate = round_robin + 2'(step);
      if (slice_room[candidate]) begin
        next_slice = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_slice  <= '0;
      round_robin <= '0;
    end else begin
      deal_slice <= next_slice;
      if (first_taken) begin
        round_robin <= deal_slice + 2'd1;
      end
    end
  end

endmodule
