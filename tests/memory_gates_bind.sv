// Memory clock gates against their port enables, bound into every SRAM wrapper
module memory_gate_check #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic memory_clock
);

  longint cycles = 0;
  longint enabled = 0;
  longint edges = 0;
  longint missed = 0;
  longint extra = 0;
  longint unknown = 0;
  longint repeated = 0;

  // Edges of the SRAM pin since the last falling edge of clk
  int pin_edges = 0;
  logic judged = 1'b0;
  logic enable_at_edge;

  always @(posedge memory_clock)
    if (memory_clock === 1'b1)
      pin_edges++;

  // A cycle runs from one falling edge of clk to the next, so that the rise
  // of the gated pin, which follows the rise of clk in the same time step,
  // always falls inside the cycle that clk opened. The enable is taken as it
  // stood when clk rose.
  always @(posedge clk) begin
    judged = 1'b0;
    if (scan_en === 1'b0 && (enable === 1'b0 || enable === 1'b1)) begin
      judged = 1'b1;
      enable_at_edge = enable;
    end else if (scan_en !== 1'b1) begin
      unknown++;
    end
  end

  always @(negedge clk) begin
    if (judged) begin
      cycles++;
      if (enable_at_edge)
        enabled++;
      if (pin_edges > 0)
        edges++;
      if (enable_at_edge && pin_edges == 0) begin
        missed++;
        if (missed <= 5)
          $error("memory clock %m.%s missed an access: enable high and no edge at %0t", PIN, $realtime);
      end
      if (!enable_at_edge && pin_edges > 0)
        extra++;
      if (pin_edges > 1) begin
        repeated++;
        if (repeated <= 5)
          $error("memory clock %m.%s rose %0d times in one cycle at %0t", PIN, pin_edges, $realtime);
      end
    end
    judged = 1'b0;
    pin_edges = 0;
  end

  final
    $display("memory_gate %m %s cycles=%0d enabled=%0d edges=%0d missed=%0d extra=%0d repeated=%0d unknown=%0d",
      PIN, cycles, enabled, edges, missed, extra, repeated, unknown);

endmodule

// Entry banks: write and read ports of the register file
bind zsd_entry_bank memory_gate_check #(.PIN("wclk")) u_write_gate_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .enable       (u_macro.wen_in),
  .memory_clock (u_macro.wclk)
);

bind zsd_entry_bank memory_gate_check #(.PIN("rclk")) u_read_gate_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .enable       (u_macro.ren_in),
  .memory_clock (u_macro.rclk)
);

// Weight banks: the single port of the memory
bind zsd_weight_bank memory_gate_check #(.PIN("clk")) u_gate_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .enable       (u_macro.ce_in),
  .memory_clock (u_macro.clk)
);
