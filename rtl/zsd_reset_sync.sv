// Reset synchronizer: asynchronous assert, release and re-assert on clock edges
module zsd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] meta_stage;
  logic [1:0] edge_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      meta_stage <= 2'b00;
    else
      meta_stage <= {meta_stage[0], 1'b1};
  end

  // Two plain stages after the synchronizer, so the reset also asserts on a
  // clock edge and every synchronous reset and act_ready see it together.
  always_ff @(posedge clk) begin
    edge_stage <= {edge_stage[0], meta_stage[1]};
  end

  // Test bypass: scan controls the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : edge_stage[1];

endmodule
