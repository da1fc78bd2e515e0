// Zero detect: the position bitmap of a block, one bit a nonzero channel
module zsd_zero_detect (
  input  logic [127:0] data,
  output logic [15:0]  bitmap
);

  always_comb begin
    for (int i = 0; i < 16; i++)
      bitmap[i] = data[8*i +: 8] != 8'd0;
  end

endmodule
