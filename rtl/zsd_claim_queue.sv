// Tokens with entries wait here, in allocation order, until a lane claims
// them. The head can be claimed once its first row is written, and the
// lowest-numbered lane that is ready takes it. The lane reads up to the
// written count now stored, while its limit also takes a row write that
// lands at the same edge.
module zsd_claim_queue #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              push,
  input  logic [3:0]        push_slot,
  input  logic [6:0]        push_row,
  input  logic              push_tile,

  input  logic [15:0]       slot_visible,
  input  logic [15:0]       slot_closed,
  input  logic [15:0][7:0]  slot_written,
  input  logic              update_valid,
  input  logic [3:0]        update_slot,
  input  logic [7:0]        update_count,
  input  logic              update_close,

  input  logic [LANES-1:0]  lane_ready,
  output logic [LANES-1:0]  claim,
  output logic [3:0]        claim_slot,
  output logic [6:0]        claim_row,
  output logic              claim_tile,
  output logic [7:0]        claim_written,
  output logic [7:0]        claim_limit,
  output logic              claim_closed,
  output logic              token_waiting
);

  logic [11:0] storage [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer] <= {push_tile, push_row, push_slot};
  end

  assign {claim_tile, claim_row, claim_slot} = storage[read_pointer];

  // Claim by the lowest-numbered ready lane
  logic             head_ready;
  logic [LANES-1:0] first_ready;
  logic             same_cycle_update;

  assign token_waiting = count != 5'd0;
  assign head_ready    = token_waiting && slot_visible[claim_slot];

  always_comb begin
    first_ready = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_ready[l])
        first_ready = LANES'(1) << l;
    end
  end

  assign claim = head_ready ? first_ready : '0;

  assign same_cycle_update = update_valid && update_slot == claim_slot;
  assign claim_written     = slot_written[claim_slot];
  assign claim_limit       = same_cycle_update ? update_count : claim_written;
  assign claim_closed      = slot_closed[claim_slot] || (same_cycle_update && update_close);

  // Pointers
  logic taken;

  assign taken = claim != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (taken)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(taken);
    end
  end

endmodule
