// Token slots. A slot is taken by a token's first block at allocation and
// freed when its done report leaves. The written count follows the row writes
// and the issued count the pairs entering the lanes' egress registers, so a
// closed slot whose counts meet is pending done a cycle after its last pair.
// The allocation order gives the oldest live token, whose first row is the
// head of the row ring.
module zsd_slot_table #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  alloc_valid,
  input  logic [3:0]            alloc_slot,
  input  logic [7:0]            alloc_tag,
  input  logic [6:0]            alloc_row,
  input  logic                  alloc_closed,

  input  logic                  update_valid,
  input  logic [3:0]            update_slot,
  input  logic [7:0]            update_count,
  input  logic                  update_close,

  input  logic [LANES-1:0]      issue_valid,
  input  logic [LANES-1:0][3:0] issue_slot,

  input  logic [15:0]           report_slot,
  input  logic [6:0]            ring_tail,

  output logic [3:0]            free_slot,
  output logic [4:0]            free_count,
  output logic [6:0]            used_rows,
  output logic [15:0]           slot_pending,
  output logic [15:0]           slot_closed,
  output logic [15:0][7:0]      slot_tag,
  output logic [15:0][7:0]      slot_written,
  output logic [15:0][15:0]     slot_older
);

  logic [15:0]      live;
  logic [15:0]      closed;
  logic [15:0][7:0] tag;
  logic [15:0][6:0] first_row;
  logic [15:0][7:0] written;
  logic [15:0][7:0] issued;
  logic [15:0]      allocate;
  logic [15:0]      update;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      allocate[s] = alloc_valid && alloc_slot == 4'(s);
      update[s]   = update_valid && update_slot == 4'(s);
    end
  end

  // Lowest free slot and the free count
  always_comb begin
    free_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (!live[s])
        free_slot = 4'(s);
    end
  end

  logic [7:0][1:0] free_pair;
  logic [3:0][2:0] free_quad;
  logic [1:0][3:0] free_octet;

  always_comb begin
    for (int i = 0; i < 8; i++)
      free_pair[i] = {1'b0, !live[2*i]} + {1'b0, !live[2*i+1]};
    for (int i = 0; i < 4; i++)
      free_quad[i] = {1'b0, free_pair[2*i]} + {1'b0, free_pair[2*i+1]};
    for (int i = 0; i < 2; i++)
      free_octet[i] = {1'b0, free_quad[2*i]} + {1'b0, free_quad[2*i+1]};
    free_count = {1'b0, free_octet[0]} + {1'b0, free_octet[1]};
  end

  // Slot fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (allocate[s]) begin
        tag[s]       <= alloc_tag;
        first_row[s] <= alloc_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (allocate[s])
          live[s] <= 1'b1;
        else if (report_slot[s])
          live[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (allocate[s]) begin
        written[s] <= 8'd0;
        closed[s]  <= alloc_closed;
      end else if (update[s]) begin
        written[s] <= update_count;
        closed[s]  <= closed[s] || update_close;
      end
    end
  end

  // Issued counts, at most one pair a lane in a cycle
  logic [15:0][3:0] increment;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      increment[s] = 4'd0;
      for (int l = 0; l < LANES; l++)
        increment[s] = increment[s] + 4'(issue_valid[l] && issue_slot[l] == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (allocate[s])
        issued[s] <= 8'd0;
      else
        issued[s] <= issued[s] + {4'd0, increment[s]};
    end
  end

  // Completion. The issued count has taken a token's last pair at the edge
  // that put it in the egress register, so the pending bit follows it by a
  // cycle at least.
  always_comb begin
    for (int s = 0; s < 16; s++)
      slot_pending[s] = live[s] && closed[s] && issued[s] == written[s];
  end

  // Allocation order
  for (genvar i = 0; i < 16; i++) begin : g_age_row
    for (genvar j = 0; j < 16; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic i_first;

        always_ff @(posedge clk) begin
          if (allocate[j])
            i_first <= 1'b1;
          else if (allocate[i])
            i_first <= 1'b0;
        end

        assign slot_older[i][j] = i_first;
        assign slot_older[j][i] = !i_first;
      end else if (i == j) begin : g_self
        assign slot_older[i][j] = 1'b0;
      end
    end
  end

  // Ring head, a cycle behind the slots, which only overstates the rows in use
  logic [15:0] oldest_live;
  logic [6:0]  oldest_row;
  logic [6:0]  ring_head;

  zsd_oldest_select u_oldest_live (
    .candidates (live),
    .older      (slot_older),
    .oldest     (oldest_live)
  );

  always_comb begin
    oldest_row = 7'd0;
    for (int s = 0; s < 16; s++) begin
      if (oldest_live[s])
        oldest_row = oldest_row | first_row[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      ring_head <= '0;
    else if (live != 16'd0)
      ring_head <= oldest_row;
    else
      ring_head <= ring_tail;
  end

  assign used_rows = ring_tail - ring_head;

  // Outputs
  assign slot_closed  = closed;
  assign slot_tag     = tag;
  assign slot_written = written;

  // Checked only once the reset has acted, because the state is random before
  // it. Synthesis drops the flag with the assertion.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset && alloc_valid)
      assert (!live[alloc_slot]);
  end

endmodule
