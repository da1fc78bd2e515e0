// Egress register towards the MAC array, cleared during a core reset
module zsd_egress #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [32*LANES-1:0]   out_value,
  input  logic [256*LANES-1:0]  out_weight,
  input  logic [16*LANES-1:0]   out_slot,
  input  logic [3:0]            out_done_valid,
  input  logic [15:0]           out_done_slot,
  input  logic [31:0]           out_done_tag,

  output logic [32*LANES-1:0]   mac_value,
  output logic [256*LANES-1:0]  mac_weight,
  output logic [16*LANES-1:0]   mac_slot,
  output logic [3:0]            mac_done_valid,
  output logic [15:0]           mac_done_slot,
  output logic [31:0]           mac_done_tag
);

  // The slices clear their own outputs a cycle later than the spine, so this
  // register is reset too and every mac_ output is 0 from the first reset edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_value      <= '0;
      mac_weight     <= '0;
      mac_slot       <= '0;
      mac_done_valid <= '0;
      mac_done_slot  <= '0;
      mac_done_tag   <= '0;
    end else begin
      mac_value      <= out_value;
      mac_weight     <= out_weight;
      mac_slot       <= out_slot;
      mac_done_valid <= out_done_valid;
      mac_done_slot  <= out_done_slot;
      mac_done_tag   <= out_done_tag;
    end
  end

endmodule
