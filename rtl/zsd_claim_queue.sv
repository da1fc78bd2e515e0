// Tokens with entries wait here, in allocation order, until a lane claims
// them. The head entry and its slot's written count and closed flag are kept
// in registers, so a claim decided in a cycle starts from registers alone. A
// lane reads up to the stored written count, while its limit also takes a
// row write that lands at the same edge.
module zsd_claim_queue #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              push,
  input  logic [3:0]        push_slot,
  input  logic [6:0]        push_row,
  input  logic              push_tile,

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

  // Queue, head first
  logic [15:0][11:0] entry;
  logic [4:0]        count;
  logic [11:0]       push_entry;
  logic              taken;

  assign push_entry = {push_tile, push_row, push_slot};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (taken) begin
        if (push && 5'(i + 1) == count)
          entry[i] <= push_entry;
        else if (i < 15)
          entry[i] <= entry[(i + 1) % 16];
      end else if (push && 5'(i) == count) begin
        entry[i] <= push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= 5'd0;
    else
      count <= count + 5'(push) - 5'(taken);
  end

  assign {claim_tile, claim_row, claim_slot} = entry[0];
  assign token_waiting = count != 5'd0;

  // Written count and closed flag of the next head
  logic [3:0]  next_slot;
  logic [7:0]  next_written;
  logic        next_closed;
  logic        head_closed;

  always_comb begin
    if (taken)
      next_slot = (count >= 5'd2) ? entry[1][3:0] : push_slot;
    else
      next_slot = (count >= 5'd1) ? entry[0][3:0] : push_slot;

    if (push && push_slot == next_slot) begin
      next_written = 8'd0;
      next_closed  = 1'b0;
    end else if (update_valid && update_slot == next_slot) begin
      next_written = update_count;
      next_closed  = slot_closed[next_slot] || update_close;
    end else begin
      next_written = slot_written[next_slot];
      next_closed  = slot_closed[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    claim_written <= next_written;
    head_closed   <= next_closed;
  end

  // Claim by the lowest-numbered ready lane, once the head's first row is in
  logic             head_ready;
  logic [LANES-1:0] first_ready;
  logic             same_cycle_update;

  assign head_ready = token_waiting && claim_written != 8'd0;

  always_comb begin
    first_ready = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_ready[l])
        first_ready = LANES'(1) << l;
    end
  end

  assign claim = head_ready ? first_ready : '0;
  assign taken = claim != '0;

  assign same_cycle_update = update_valid && update_slot == claim_slot;
  assign claim_limit       = same_cycle_update ? update_count : claim_written;
  assign claim_closed      = head_closed || (same_cycle_update && update_close);

endmodule
