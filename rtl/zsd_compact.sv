// Compaction crossbar. Each nonzero channel moves down by its distance in four
// steps of 1, 2, 4 and 8 places, taken lowest bit first. Channels keep their
// order and their distances never decrease upwards, so no two channels ever
// meet in one place and each step is a two-way select.
module zsd_compact (
  input  logic [127:0]      data,
  input  logic [15:0]       bitmap,
  input  logic [15:0][3:0]  distance,
  output logic [15:0][7:0]  packed_value,
  output logic [15:0][3:0]  packed_channel
);

  logic [15:0]       step_valid    [5];
  logic [15:0][7:0]  step_value    [5];
  logic [15:0][3:0]  step_channel  [5];
  logic [15:0][3:0]  step_distance [5];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      step_valid[0][i]    = bitmap[i];
      step_value[0][i]    = data[8*i +: 8];
      step_channel[0][i]  = 4'(i);
      step_distance[0][i] = distance[i];
    end

    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 16; i++) begin
        logic from_above;
        logic stays;

        from_above = (i + (1 << step) < 16)
                  && step_valid[step][(i + (1 << step)) % 16]
                  && step_distance[step][(i + (1 << step)) % 16][step];
        stays      = step_valid[step][i] && !step_distance[step][i][step];

        if (from_above) begin
          step_value[step+1][i]    = step_value[step][(i + (1 << step)) % 16];
          step_channel[step+1][i]  = step_channel[step][(i + (1 << step)) % 16];
          step_distance[step+1][i] = step_distance[step][(i + (1 << step)) % 16];
        end else begin
          step_value[step+1][i]    = step_value[step][i];
          step_channel[step+1][i]  = step_channel[step][i];
          step_distance[step+1][i] = step_distance[step][i];
        end
        step_valid[step+1][i] = from_above || stays;
      end
    end

    packed_value   = step_value[4];
    packed_channel = step_channel[4];
  end

endmodule
