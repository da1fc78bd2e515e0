// Every port of the design in the bench, printed at each falling edge of the
// core clock, half a cycle from any edge that the bench or the design drives
// on. scripts/bench_port_trace.py reads two such traces and names the first
// cycle and ports in which they differ.
module bench_port_trace;
  always @(negedge stonefish_zsd_tb.clk)
    $display("port_trace %0d rst_n=%h hresetn=%h act_valid=%h act_ready=%h act_data=%h act_tag=%h act_tile=%h act_last=%h wgt_valid=%h wgt_addr=%h wgt_data=%h mac_value=%h mac_weight=%h mac_slot=%h mac_done_valid=%h mac_done_slot=%h mac_done_tag=%h hsel=%h haddr=%h htrans=%h hwrite=%h hsize=%h hburst=%h hprot=%h hwdata=%h hready=%h hrdata=%h hreadyout=%h hresp=%h scan_en=%h test_mode=%h scan_in=%h scan_out=%h",
      stonefish_zsd_tb.cycle, stonefish_zsd_tb.rst_n, stonefish_zsd_tb.hresetn,
      stonefish_zsd_tb.act_valid_in, stonefish_zsd_tb.act_ready, stonefish_zsd_tb.act_data_in,
      stonefish_zsd_tb.act_tag_in, stonefish_zsd_tb.act_tile_in, stonefish_zsd_tb.act_last_in,
      stonefish_zsd_tb.wgt_valid_in, stonefish_zsd_tb.wgt_addr_in, stonefish_zsd_tb.wgt_data_in,
      stonefish_zsd_tb.mac_value, stonefish_zsd_tb.mac_weight, stonefish_zsd_tb.mac_slot,
      stonefish_zsd_tb.mac_done_valid, stonefish_zsd_tb.mac_done_slot, stonefish_zsd_tb.mac_done_tag,
      stonefish_zsd_tb.hsel_in, stonefish_zsd_tb.haddr_in, stonefish_zsd_tb.htrans_in, stonefish_zsd_tb.hwrite_in,
      stonefish_zsd_tb.hsize_in, stonefish_zsd_tb.hburst_in, stonefish_zsd_tb.hprot_in, stonefish_zsd_tb.hwdata_in,
      stonefish_zsd_tb.hready_in, stonefish_zsd_tb.hrdata, stonefish_zsd_tb.hreadyout, stonefish_zsd_tb.hresp,
      stonefish_zsd_tb.scan_en, stonefish_zsd_tb.test_mode, stonefish_zsd_tb.scan_in, stonefish_zsd_tb.scan_out);
endmodule

bind stonefish_zsd_tb bench_port_trace u_bench_port_trace();
