// SRAM clock pins held still in shift, bound to the kit's memory models
module scan_memory_clock (
  input logic clock,
  input logic scan_en
);

  int rises;

  initial begin
    $display("memory clock %m watched");
  end

  // Any rise counts, from X as well as from 0. Only the first is an error,
  // so that one open gate does not fill the log.
  always @(posedge clock) begin
    if (scan_en !== 1'b0) begin
      rises++;
      if (rises == 1) begin
        $error("memory clock %m rose at %0t with scan_en at %b", $time, scan_en);
      end
    end
  end

  final begin
    $display("memory clock %m: %0d rises in shift", rises);
  end

endmodule

// The slice's own scan_en, reached upwards from each macro, so that the top
// watches every slice on the enable that its gates see
bind fakeram_256x64 scan_memory_clock u_clk_watch (.clock(clk), .scan_en(zsd_slice.scan_en));
bind fakeregfile_128x64 scan_memory_clock u_wclk_watch (.clock(wclk), .scan_en(zsd_slice.scan_en));
bind fakeregfile_128x64 scan_memory_clock u_rclk_watch (.clock(rclk), .scan_en(zsd_slice.scan_en));
