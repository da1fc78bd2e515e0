// Four-state reset of the top from an unknown start, with every input idle
`timescale 1ns/1ps
module reset_top_tb;

  localparam int RESET_CYCLES = 12;
  localparam int ENTRY_EDGES = 4;
  localparam int IDLE_CYCLES = 32;

  logic           clk = 1'b0;
  logic           hclk = 1'b0;
  logic           rst_n = 1'b0;
  logic           hresetn = 1'b0;

  logic           act_ready;
  logic [255:0]   mac_value;
  logic [2047:0]  mac_weight;
  logic [127:0]   mac_slot;
  logic [3:0]     mac_done_valid;
  logic [15:0]    mac_done_slot;
  logic [31:0]    mac_done_tag;
  logic [31:0]    hrdata;
  logic           hreadyout;
  logic           hresp;
  logic [39:0]    scan_out;

  int             passed = 0;
  int             failed = 0;

  always #0.4444 clk = !clk;

  // hclk starts a quarter period late, since the two clocks are unrelated
  initial begin
    #0.5;
    forever #1.0 hclk = !hclk;
  end

  stonefish_zsd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .act_valid      (1'b0),
    .act_ready      (act_ready),
    .act_data       (512'd0),
    .act_tag        (8'd0),
    .act_tile       (1'b0),
    .act_last       (1'b0),
    .wgt_valid      (1'b0),
    .wgt_addr       (8'd0),
    .wgt_data       (64'd0),
    .mac_value      (mac_value),
    .mac_weight     (mac_weight),
    .mac_slot       (mac_slot),
    .mac_done_valid (mac_done_valid),
    .mac_done_slot  (mac_done_slot),
    .mac_done_tag   (mac_done_tag),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (32'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hburst         (3'd0),
    .hprot          (4'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  task automatic expect_known(string name, logic [2047:0] value, string phase);
    if ($isunknown(value)) begin
      failed++;
      if (failed <= 20) $display("reset: %s: %s is unknown", phase, name);
    end else begin
      passed++;
    end
  endtask

  task automatic expect_zero(string name, logic [2047:0] value, string phase);
    if (value !== '0) begin
      failed++;
      if (failed <= 20) $display("reset: %s: %s is not 0", phase, name);
    end else begin
      passed++;
    end
  endtask

  // Control outputs and the MAC egress
  task automatic check_outputs(string phase, bit bus_known);
    expect_known("act_ready", act_ready, phase);
    expect_known("mac_done_valid", mac_done_valid, phase);
    expect_known("mac_value", mac_value, phase);
    if (bus_known) begin
      expect_known("hreadyout", hreadyout, phase);
      expect_known("hresp", hresp, phase);
    end
    expect_zero("mac_value", mac_value, phase);
    expect_zero("mac_weight", mac_weight, phase);
    expect_zero("mac_slot", mac_slot, phase);
    expect_zero("mac_done_valid", mac_done_valid, phase);
    expect_zero("mac_done_slot", mac_done_slot, phase);
    expect_zero("mac_done_tag", mac_done_tag, phase);
  endtask

  initial begin
    // The core enters reset within three clk edges, and its registered outputs
    // are 0 from the edge after that until the reset ends.
    repeat (ENTRY_EDGES) @(posedge clk);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      expect_zero("act_ready", act_ready, $sformatf("in reset, cycle %0d", cycle));
      check_outputs($sformatf("in reset, cycle %0d", cycle), 1'b0);
    end

    // Both resets end between edges
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("after reset, cycle %0d", cycle), 1'b1);
    end

    $display("reset end");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
