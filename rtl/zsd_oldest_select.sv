// Picks the oldest token slot of a set by the slot age relation
module zsd_oldest_select (
  input  logic [15:0]       candidates,
  input  logic [15:0][15:0] older,
  output logic [15:0]       oldest
);

  // older[i][j] is 1 when slot i was allocated before slot j
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 16; j++)
        beaten = beaten || (candidates[j] && older[j][i]);
      oldest[i] = candidates[i] && !beaten;
    end
  end

endmodule
