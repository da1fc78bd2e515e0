// Activation ingress. Each accepted beat is registered, framed as the first or
// second beat of its token by counting, and reduced to the presence bits of its
// four 16-channel blocks. act_ready is a register gated with the core reset, and
// a first beat is offered only while the dealer has room for a whole token.
module zsd_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic [511:0] act_data,
  input  logic [7:0]   act_tag,
  input  logic         act_tile,
  input  logic         act_last,

  input  logic         room,
  input  logic [1:0]   deal_slice,
  output logic         first_taken,

  output logic         beat_write,
  output logic         beat_skip,
  output logic [1:0]   beat_slice,
  output logic [511:0] beat_data,
  output logic [3:0]   beat_mask,
  output logic         beat_second,
  output logic [7:0]   beat_tag,
  output logic         beat_tile,

  output logic         proto_error,
  output logic         token_taken
);

  logic       ready_q;
  logic       expect_second;
  logic       take;
  logic       beat_valid;
  logic       beat_last;
  logic [3:0] presence;

  // Handshake
  assign act_ready   = ready_q & rst_n;
  assign take        = act_valid & act_ready;
  assign first_taken = take & ~expect_second;

  // A second beat never waits, because its entry was reserved with the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      expect_second <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      ready_q       <= (expect_second ^ take) | room;
      expect_second <= expect_second ^ take;
      beat_valid    <= take;
    end
  end

  // Ingress register
  always_ff @(posedge clk) begin
    beat_data   <= act_data;
    beat_second <= expect_second;
    beat_last   <= act_last;
  end

  always_ff @(posedge clk) begin
    if (first_taken) begin
      beat_tag   <= act_tag;
      beat_tile  <= act_tile;
      beat_slice <= deal_slice;
    end
  end

  // Block presence
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      presence[block] = |beat_data[128*block +: 128];
    end
  end

  // Block 7 always goes, because it closes the token in the slice.
  assign beat_mask  = {presence[3] | beat_second, presence[2:0]};
  assign beat_write = beat_valid & (|beat_mask);
  assign beat_skip  = beat_valid & ~(|beat_mask);

  // Framing check and token count
  assign proto_error = beat_valid & (beat_last ^ beat_second);
  assign token_taken = beat_valid & beat_second;

endmodule
