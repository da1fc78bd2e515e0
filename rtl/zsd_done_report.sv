// Done port: the oldest pending slot is reported each cycle and freed with it
module zsd_done_report (
  input  logic              clk,
  input  logic              reset,

  input  logic [15:0]       slot_pending,
  input  logic [15:0][15:0] slot_older,
  input  logic [15:0][7:0]  slot_tag,
  output logic [15:0]       report_slot,

  output logic              out_done_valid,
  output logic [3:0]        out_done_slot,
  output logic [7:0]        out_done_tag
);

  zsd_oldest_select u_oldest_pending (
    .candidates (slot_pending),
    .older      (slot_older),
    .oldest     (report_slot)
  );

  logic [3:0] slot_number;
  logic [7:0] tag;

  always_comb begin
    slot_number = 4'd0;
    tag         = 8'd0;
    for (int s = 0; s < 16; s++) begin
      if (report_slot[s]) begin
        slot_number = slot_number | 4'(s);
        tag         = tag | slot_tag[s];
      end
    end
  end

  // Slot and tag read 0 whenever no report is made
  always_ff @(posedge clk) begin
    if (reset) begin
      out_done_valid <= 1'b0;
      out_done_slot  <= 4'd0;
      out_done_tag   <= 8'd0;
    end else begin
      out_done_valid <= report_slot != 16'd0;
      out_done_slot  <= slot_number;
      out_done_tag   <= tag;
    end
  end

endmodule
