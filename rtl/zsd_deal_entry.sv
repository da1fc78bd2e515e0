// One beat of a deal buffer, on its own gated clock
module zsd_deal_entry (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [511:0] beat_data,
  input  logic [3:0]   beat_mask,
  input  logic         beat_second,
  input  logic [7:0]   beat_tag,
  input  logic         beat_tile,
  output logic [511:0] entry_data,
  output logic [3:0]   entry_mask,
  output logic         entry_second,
  output logic [7:0]   entry_tag,
  output logic         entry_tile
);

  logic entry_clk;

  zsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data   <= beat_data;
    entry_mask   <= beat_mask;
    entry_second <= beat_second;
    entry_tag    <= beat_tag;
    entry_tile   <= beat_tile;
  end

endmodule
