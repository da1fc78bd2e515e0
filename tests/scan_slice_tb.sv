// Scan shift through the slice's eight chains, printed for scripts/scan_check.py
`timescale 1ns/1ps
module scan_slice_tb;

  localparam int CHAINS = 8;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       state [CHAINS];
  int                cycles;

  always #5 clk = !clk;

  zsd_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_data        (128'd0),
    .in_tag         (8'd0),
    .in_tile        (1'b0),
    .in_block       (3'd0),
    .in_last        (1'b0),
    .in_credit      (),
    .wgt_valid      (1'b0),
    .wgt_addr       (8'd0),
    .wgt_data       (64'd0),
    .out_value      (),
    .out_weight     (),
    .out_slot       (),
    .out_done_valid (),
    .out_done_slot  (),
    .out_done_tag   (),
    .cfg_valid      (1'b0),
    .cfg_addr       (6'd0),
    .cfg_wdata      (16'd0),
    .scan_en        (1'b1),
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
      @(negedge clk);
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
