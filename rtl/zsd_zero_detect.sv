// Zero detect: position bitmap and popcount of the head block
module zsd_zero_detect (
  input  logic         clk,
  input  logic         reset,

  input  logic         pop,
  input  logic         head_start,
  input  logic [127:0] head_data,
  input  logic [7:0]   head_tag,
  input  logic         head_tile,
  input  logic [2:0]   head_block,
  input  logic         head_last,
  output logic         head_nonempty,

  output logic         detect_valid,
  output logic         detect_start,
  output logic         detect_last,
  output logic [7:0]   detect_tag,
  output logic         detect_tile,
  output logic [2:0]   detect_block,
  output logic [127:0] detect_data,
  output logic [15:0]  detect_bitmap,
  output logic [4:0]   detect_count
);

  logic [15:0] bitmap;

  always_comb begin
    for (int i = 0; i < 16; i++)
      bitmap[i] = head_data[8*i +: 8] != 8'd0;
  end

  assign head_nonempty = bitmap != 16'd0;

  // Popcount as a tree of pair sums
  logic [7:0][1:0] pair_sum;
  logic [3:0][2:0] quad_sum;
  logic [1:0][3:0] octet_sum;
  logic [4:0]      count;

  always_comb begin
    for (int i = 0; i < 8; i++)
      pair_sum[i] = {1'b0, bitmap[2*i]} + {1'b0, bitmap[2*i+1]};
    for (int i = 0; i < 4; i++)
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    for (int i = 0; i < 2; i++)
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    count = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]};
  end

  // An empty block goes no further unless it closes its token
  always_ff @(posedge clk) begin
    if (reset)
      detect_valid <= 1'b0;
    else
      detect_valid <= pop && (head_nonempty || head_last);
  end

  always_ff @(posedge clk) begin
    detect_start  <= head_start;
    detect_last   <= head_last;
    detect_tag    <= head_tag;
    detect_tile   <= head_tile;
    detect_block  <= head_block;
    detect_data   <= head_data;
    detect_bitmap <= bitmap;
    detect_count  <= count;
  end

endmodule
