// Slice configuration registers
module zsd_slice_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        steal_enable
);

  // Every address is decoded. Only CONTROL (address 0) holds a register, and
  // writes to the others are ignored.
  logic control_write;

  assign control_write = cfg_valid && cfg_addr == 6'd0;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset)
      steal_enable <= 1'b1;
    else if (control_write)
      steal_enable <= cfg_wdata[0];
  end

endmodule
