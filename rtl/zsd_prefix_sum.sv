// Prefix sum: how far each nonzero channel moves down to be packed
module zsd_prefix_sum (
  input  logic             clk,
  input  logic             reset,

  input  logic             detect_valid,
  input  logic             detect_start,
  input  logic             detect_last,
  input  logic [7:0]       detect_tag,
  input  logic             detect_tile,
  input  logic [2:0]       detect_block,
  input  logic [127:0]     detect_data,
  input  logic [15:0]      detect_bitmap,
  input  logic [4:0]       detect_count,

  output logic             prefix_valid,
  output logic             prefix_start,
  output logic             prefix_last,
  output logic [7:0]       prefix_tag,
  output logic             prefix_tile,
  output logic [2:0]       prefix_block,
  output logic [127:0]     prefix_data,
  output logic [15:0]      prefix_bitmap,
  output logic [15:0][3:0] prefix_distance,
  output logic [4:0]       prefix_count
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

  always_comb begin
    distance[0] = 4'd0;
    for (int i = 1; i < 16; i++)
      distance[i] = zeros[4][i-1][3:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      prefix_valid <= 1'b0;
    else
      prefix_valid <= detect_valid;
  end

  always_ff @(posedge clk) begin
    prefix_start    <= detect_start;
    prefix_last     <= detect_last;
    prefix_tag      <= detect_tag;
    prefix_tile     <= detect_tile;
    prefix_block    <= detect_block;
    prefix_data     <= detect_data;
    prefix_bitmap   <= detect_bitmap;
    prefix_distance <= distance;
    prefix_count    <= detect_count;
  end

endmodule
