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

  // Test bypass: scan controls the reset straight from the pin. The select is
  // one kit AND-OR cell with test_mode on the pin's term, so that test_mode at 0
  // closes the pin's arc under case analysis. A multiplexer left to synthesis
  // comes out with a consensus term that case analysis cannot close.
  logic functional_mode;

  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (functional_mode),
    .B2 (edge_stage[1]),
    .Y  (sync_rst_n)
  );

endmodule
