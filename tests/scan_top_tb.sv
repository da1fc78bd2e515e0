// Scan shift through the top's 40 chains, printed for scripts/scan_check.py
`timescale 1ns/1ps
module scan_top_tb;

  localparam int CHAINS = 40;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];
  int                cycles;

  always #5 clock = !clock;

  // Both clocks run together in shift, since each chain stays in one of them
  stonefish_zsd dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .act_valid      (1'b0),
    .act_ready      (),
    .act_data       (512'd0),
    .act_tag        (8'd0),
    .act_tile       (1'b0),
    .act_last       (1'b0),
    .wgt_valid      (1'b0),
    .wgt_addr       (8'd0),
    .wgt_data       (64'd0),
    .mac_value      (),
    .mac_weight     (),
    .mac_slot       (),
    .mac_done_valid (),
    .mac_done_slot  (),
    .mac_done_tag   (),
    .hclk           (clock),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (32'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd0),
    .hburst         (3'd0),
    .hprot          (4'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (),
    .hreadyout      (),
    .hresp          (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each chain gets its own xorshift sequence. Every line gives the output
  // left by the last rising edge and the input for the next one.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles=N");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      $display("scan %0d in %b out %b", cycle, scan_in, scan_out);
    end
    $display("scan end");
    $finish;
  end

endmodule
