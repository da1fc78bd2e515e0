// Prefix sum and compaction. The bitmap's running count of zero channels gives
// each nonzero channel the distance it moves down, and the compaction crossbar
// packs the block's entries into the lowest places. The popcount comes from
// the same sum.
module zsd_prefix_sum (
  input  logic              clk,
  input  logic              reset,

  input  logic              detect_valid,
  input  logic              detect_start,
  input  logic              detect_last,
  input  logic [7:0]        detect_tag,
  input  logic              detect_tile,
  input  logic [2:0]        detect_block,
  input  logic [127:0]      detect_data,
  input  logic [15:0]       detect_bitmap,

  output logic              prefix_valid,
  output logic              prefix_start,
  output logic              prefix_last,
  output logic [7:0]        prefix_tag,
  output logic              prefix_tile,
  output logic [4:0]        prefix_count,
  output logic [15:0][14:0] packed_entry
);

  // Inclusive count of zero channels, four doubling steps
  logic [15:0][4:0] zeros [5];

  always_comb begin
    for (int i = 0; i < 16; i++)
      zeros[0][i] = {4'd0, !detect_bitmap[i]};
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= (1 << step))
          zeros[step+1][i] = zeros[step][i] + zeros[step][i - (1 << step)];
        else
          zeros[step+1][i] = zeros[step][i];
      end
    end
  end

  // A channel's distance is the number of zero channels below it, which is
  // its index less its offset in the bitmap's exclusive prefix sum
  logic [15:0][3:0] distance;
  logic [4:0]       count;

  always_comb begin
    distance[0] = 4'd0;
    for (int i = 1; i < 16; i++)
      distance[i] = zeros[4][i-1][3:0];
  end

  assign count = 5'd16 - zeros[4][15];

  // Compaction crossbar
  logic [15:0][7:0] packed_value;
  logic [15:0][3:0] packed_channel;

  zsd_compact u_compact (
    .data           (detect_data),
    .bitmap         (detect_bitmap),
    .distance       (distance),
    .packed_value   (packed_value),
    .packed_channel (packed_channel)
  );

  // Prefix register
  logic [15:0][7:0] held_value;
  logic [15:0][3:0] held_channel;
  logic [2:0]       held_block;

  always_ff @(posedge clk) begin
    if (reset)
      prefix_valid <= 1'b0;
    else
      prefix_valid <= detect_valid;
  end

  always_ff @(posedge clk) begin
    prefix_start <= detect_start;
    prefix_last  <= detect_last;
    prefix_tag   <= detect_tag;
    prefix_tile  <= detect_tile;
    prefix_count <= count;
    held_value   <= packed_value;
    held_channel <= packed_channel;
    held_block   <= detect_block;
  end

  always_comb begin
    for (int k = 0; k < 16; k++)
      packed_entry[k] = {held_block, held_channel[k], held_value[k]};
  end

endmodule
