// Entry-bank read arbiter: one read a bank each cycle, round robin per bank
module zsd_bank_arbiter #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [LANES-1:0]      read_request,
  input  logic [LANES-1:0][1:0] read_bank,
  input  logic [LANES-1:0][6:0] read_row,
  output logic [LANES-1:0]      read_grant,

  output logic [3:0]            bank_read,
  output logic [3:0][6:0]       bank_row
);

  // Lanes above the one granted last in each bank go first
  logic [3:0][LANES-1:0] priority_mask;
  logic [3:0][LANES-1:0] bank_grant;
  logic [3:0][LANES-1:0] next_mask;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [LANES-1:0] requests;
      logic [LANES-1:0] preferred;
      logic [LANES-1:0] pool;

      for (int l = 0; l < LANES; l++)
        requests[l] = read_request[l] && read_bank[l] == 2'(b);
      preferred = requests & priority_mask[b];
      pool      = (preferred != '0) ? preferred : requests;

      bank_grant[b] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (pool[l])
          bank_grant[b] = LANES'(1) << l;
      end

      next_mask[b][0] = 1'b0;
      for (int l = 1; l < LANES; l++)
        next_mask[b][l] = next_mask[b][l-1] || bank_grant[b][l-1];

      bank_read[b] = requests != '0;
      bank_row[b]  = 7'd0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l])
          bank_row[b] = bank_row[b] | read_row[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (reset)
        priority_mask[b] <= '1;
      else if (bank_read[b])
        priority_mask[b] <= next_mask[b];
    end
  end

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < 4; b++)
      read_grant = read_grant | bank_grant[b];
  end

endmodule
