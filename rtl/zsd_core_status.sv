// Core-clock side of the register file. It holds the sticky CORE_RESET and
// PROTO_ERR flags and the token and pair counters, and answers each command
// from the AHB side (window write, status clear or snapshot) by a four-phase
// handshake whose command fields stay stable while the request is high.
module zsd_core_status #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                proto_error,
  input  logic                token_taken,
  input  logic [32*LANES-1:0] mac_value,

  input  logic                command_request,
  input  logic [3:0]          command_window,
  input  logic                command_clear,
  input  logic                command_snapshot,
  input  logic [5:0]          command_address,
  input  logic [15:0]         command_data,
  output logic                command_acknowledge,

  output logic [3:0]          cfg_valid,
  output logic [5:0]          cfg_addr,
  output logic [15:0]         cfg_wdata,

  output logic                core_reset_flag,
  output logic                proto_error_flag,
  output logic [31:0]         token_held,
  output logic [31:0]         pair_held
);

  localparam int SLICE_COUNT_WIDTH = $clog2(LANES + 1);
  localparam int COUNT_WIDTH       = SLICE_COUNT_WIDTH + 2;

  logic                         request_seen;
  logic                         stale;
  logic                         command_new;
  logic                         command_apply;
  logic [31:0]                  token_count;
  logic [31:0]                  pair_count;
  logic [SLICE_COUNT_WIDTH-1:0] slice_pairs [4];
  logic [SLICE_COUNT_WIDTH-1:0] slice_pairs_next [4];
  logic [COUNT_WIDTH-1:0]       cycle_pairs;

  // Request synchronizer. It is kept out of reset so that after a core reset
  // the request level is seen as it is, and not as a fresh rising edge.
  zsd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (command_request),
    .sync_out (request_seen)
  );

  // A request that is already high when a core reset ends is acknowledged
  // without its write or clear. Applying a clear after the reset would wipe
  // the CORE_RESET flag that the reset has just set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
      stale               <= 1'b1;
    end else begin
      command_acknowledge <= request_seen;
      if (!request_seen) begin
        stale <= 1'b0;
      end
    end
  end

  assign command_new   = request_seen & ~command_acknowledge;
  assign command_apply = command_new & ~stale;

  // Configuration write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= command_window & {4{command_apply}};
    end
  end

  always_ff @(posedge clk) begin
    if (command_apply) begin
      cfg_addr  <= command_address;
      cfg_wdata <= command_data;
    end
  end

  // Sticky flags. A new framing error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag  <= 1'b1;
      proto_error_flag <= 1'b0;
    end else begin
      if (command_apply & command_clear & command_data[0]) begin
        core_reset_flag <= 1'b0;
      end
      if (proto_error) begin
        proto_error_flag <= 1'b1;
      end else if (command_apply & command_clear & command_data[1]) begin
        proto_error_flag <= 1'b0;
      end
    end
  end

  // Pairs issued, one stage of lane popcount per slice
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_pairs_next[slice] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slice_pairs_next[slice] = slice_pairs_next[slice]
                                + SLICE_COUNT_WIDTH'(|mac_value[8*(LANES*slice + lane) +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_pairs <= slice_pairs_next;
  end

  assign cycle_pairs = COUNT_WIDTH'(slice_pairs[0]) + COUNT_WIDTH'(slice_pairs[1])
                     + COUNT_WIDTH'(slice_pairs[2]) + COUNT_WIDTH'(slice_pairs[3]);

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= '0;
      pair_count  <= '0;
    end else begin
      token_count <= token_count + 32'(token_taken);
      pair_count  <= pair_count + 32'(cycle_pairs);
    end
  end

  // Snapshot. A stale snapshot is still taken, because copying the counters
  // again is harmless and leaves the held values defined.
  always_ff @(posedge clk) begin
    if (command_new & command_snapshot) begin
      token_held <= token_count;
      pair_held  <= pair_count;
    end
  end

endmodule
