// Weight row broadcast register
module zsd_weight_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wgt_valid,
  input  logic [7:0]  wgt_addr,
  input  logic [63:0] wgt_data,
  output logic        row_valid,
  output logic [7:0]  row_addr,
  output logic [63:0] row_data
);

  // Writes dropped in core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= wgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wgt_valid) begin
      row_addr <= wgt_addr;
      row_data <= wgt_data;
    end
  end

endmodule
