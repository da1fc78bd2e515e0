// Steal arbiter, after the load-balancing unit of the IR-GCN paper (sections
// 2.4 and 3.3), in three cycles. The longest closed list is chosen from the
// lanes' registers, then the split of that list is planned from its present
// state, and then the plan is granted to the lowest-numbered ready lane. The
// split lies past the end of the word after the victim's current one, which
// its reads in the planning and the granting cycle cannot pass.
module zsd_steal_arbiter #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  steal_enable,
  input  logic                  token_waiting,

  input  logic [LANES-1:0]      lane_ready,
  input  logic [LANES-1:0]      list_closed,
  input  logic [LANES-1:0][7:0] list_pointer,
  input  logic [LANES-1:0][7:0] list_limit,
  input  logic [LANES-1:0][3:0] list_slot,
  input  logic [LANES-1:0]      list_tile,
  input  logic [LANES-1:0][6:0] list_row_base,

  output logic [LANES-1:0]      steal_take,
  output logic [LANES-1:0]      steal_cut,
  output logic [7:0]            steal_split,
  output logic [3:0]            steal_slot,
  output logic                  steal_tile,
  output logic [6:0]            steal_row_base,
  output logic [6:0]            steal_row,
  output logic [7:0]            steal_limit
);

  localparam int LEAVES = 1 << $clog2(LANES);

  // Whole words of each closed list from the current word on. A pointer never
  // passes its limit.
  logic [LANES-1:0][5:0] remaining;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      remaining[l] = list_closed[l] ? list_limit[l][7:2] - list_pointer[l][7:2] : 6'd0;
  end

  // Longest list, ties to the lower lane
  logic [2*LEAVES-1:1][5:0]       node_words;
  logic [2*LEAVES-1:1][LANES-1:0] node_lane;

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < LANES) begin
        node_words[LEAVES + i] = remaining[i % LANES];
        node_lane[LEAVES + i]  = LANES'(1) << i;
      end else begin
        node_words[LEAVES + i] = 6'd0;
        node_lane[LEAVES + i]  = '0;
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      if (node_words[2*n+1] > node_words[2*n]) begin
        node_words[n] = node_words[2*n+1];
        node_lane[n]  = node_lane[2*n+1];
      end else begin
        node_words[n] = node_words[2*n];
        node_lane[n]  = node_lane[2*n];
      end
    end
  end

  // Candidate, which needs four words from its current one
  logic [LANES-1:0] candidate;

  always_ff @(posedge clk) begin
    if (reset)
      candidate <= '0;
    else if (node_words[1] >= 6'd4)
      candidate <= node_lane[1];
    else
      candidate <= '0;
  end

  // Candidate's present state
  logic [7:0] victim_pointer;
  logic [7:0] victim_limit;
  logic       victim_closed;
  logic [3:0] victim_slot;
  logic       victim_tile;
  logic [6:0] victim_row_base;

  always_comb begin
    victim_pointer  = 8'd0;
    victim_limit    = 8'd0;
    victim_closed   = 1'b0;
    victim_slot     = 4'd0;
    victim_tile     = 1'b0;
    victim_row_base = 7'd0;
    for (int l = 0; l < LANES; l++) begin
      if (candidate[l]) begin
        victim_pointer  = victim_pointer | list_pointer[l];
        victim_limit    = victim_limit | list_limit[l];
        victim_closed   = victim_closed | list_closed[l];
        victim_slot     = victim_slot | list_slot[l];
        victim_tile     = victim_tile | list_tile[l];
        victim_row_base = victim_row_base | list_row_base[l];
      end
    end
  end

  // Split in words. The victim may read its current word in this cycle and
  // the next word in the granting cycle, so the boundary is two words on.
  logic [5:0] boundary_word;
  logic [5:0] victim_limit_word;
  logic [6:0] victim_words;
  logic [6:0] word_sum;
  logic [5:0] split_word;
  logic       list_long_enough;

  assign boundary_word     = victim_pointer[7:2] + 6'd2;
  assign victim_limit_word = victim_limit[7:2] + 6'(victim_limit[1:0] != 2'd0);
  assign victim_words      = {1'b0, victim_limit_word} - {1'b0, boundary_word};
  assign word_sum          = {1'b0, boundary_word} + {1'b0, victim_limit_word};
  assign split_word        = word_sum[6:1];
  assign list_long_enough  = !victim_words[6] && victim_words[5:0] >= 6'd2;

  // Plan. A steal granted in this cycle may cut the same victim, so it voids
  // the plan being made.
  logic             steal;
  logic             plan_valid;
  logic [LANES-1:0] plan_victim;

  always_ff @(posedge clk) begin
    if (reset)
      plan_valid <= 1'b0;
    else
      plan_valid <= candidate != '0
                 && victim_closed
                 && list_long_enough
                 && !steal;
  end

  always_ff @(posedge clk) begin
    plan_victim    <= candidate;
    steal_split    <= {split_word, 2'b00};
    steal_limit    <= victim_limit;
    steal_slot     <= victim_slot;
    steal_tile     <= victim_tile;
    steal_row_base <= victim_row_base;
    steal_row      <= victim_row_base + {3'd0, split_word[5:2]};
  end

  // Thief
  logic [LANES-1:0] thief;

  always_comb begin
    thief = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_ready[l])
        thief = LANES'(1) << l;
    end
  end

  // Grant
  assign steal = plan_valid
              && steal_enable
              && !token_waiting
              && thief != '0;

  assign steal_take = steal ? thief : '0;
  assign steal_cut  = steal ? plan_victim : '0;

endmodule
