// AHB-Lite register file in the hclk domain. Reads are answered from this
// domain, with the core's flags taken through synchronizers. A write to a
// window, to STATUS or to SNAPSHOT becomes a command that is held stable and
// crosses to clk by a four-phase request and acknowledge, and a further
// command waits with hreadyout low until the previous handshake is back to idle.
module zsd_ahb_regs #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        command_request,
  output logic [3:0]  command_window,
  output logic        command_clear,
  output logic        command_snapshot,
  output logic [5:0]  command_address,
  output logic [15:0] command_data,
  input  logic        command_acknowledge,

  input  logic        core_rst_n,
  input  logic        core_reset_flag,
  input  logic        proto_error_flag,
  input  logic [31:0] token_held,
  input  logic [31:0] pair_held
);

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h001;
  localparam logic [9:0] ADDRESS_SNAPSHOT    = 10'h002;
  localparam logic [9:0] ADDRESS_TOKEN_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_PAIR_COUNT  = 10'h005;

  localparam logic [31:0] IDENTITY = {16'h5A5D, 8'd1, 8'(LANES)};

  logic        acknowledge_seen;
  logic        core_running;
  logic        proto_error_seen;
  logic        core_reset_seen;
  logic        busy;
  logic        phase_valid;
  logic        phase_write;
  logic        phase_word;
  logic [11:2] phase_address;
  logic        phase_window;
  logic        phase_broadcast;
  logic        phase_command;
  logic        command_write;
  logic        error_first;
  logic        error_tail;
  logic        command_wait;
  logic        command_issue;
  logic [1:0]  issue_recent;
  logic [31:0] token_count;
  logic [31:0] pair_count;
  logic [31:0] status;

  // Synchronizers from clk. They are kept out of reset so that the first
  // transfer after an AHB reset already reads the true levels, and so that a
  // new command still waits for an acknowledge left high from before it.
  zsd_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in ({command_acknowledge, core_rst_n, proto_error_flag, core_reset_flag}),
    .sync_out ({acknowledge_seen, core_running, proto_error_seen, core_reset_seen})
  );

  // Address phase. The synchronized reset leaves this domain four edges after
  // hresetn rises, and a transfer can start in the first of them, so the
  // address phase is sampled in reset too. A master is idle while hresetn is
  // low, which clears the phase.
  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_valid <= hsel & htrans[1];
    end else if (error_first | ~rst_n) begin
      phase_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write   <= hwrite;
      phase_word    <= hsize == 3'd2;
      phase_address <= haddr[11:2];
    end
  end

  // Data phase decode
  assign phase_window    = phase_address[11:10] == 2'b01;
  assign phase_broadcast = phase_address[11:8] == 4'h8;
  assign phase_command   = phase_window | phase_broadcast
                         | (phase_address == ADDRESS_STATUS)
                         | (phase_address == ADDRESS_SNAPSHOT);

  assign command_write = phase_valid & phase_write & phase_word & phase_command;
  assign busy          = command_request | acknowledge_seen;
  assign command_wait  = command_write & core_running & busy & rst_n;
  assign command_issue = command_write & core_running & ~busy;

  // While this domain is in reset every transfer completes in one cycle with
  // OKAY, because the reset cannot hold a phase through wait states. A command
  // that finds the handshake busy then is dropped, and so is a wrong size.
  assign error_first = phase_valid & rst_n & (~phase_word | (command_write & ~core_running));

  // Response
  always_ff @(posedge hclk) begin
    error_tail <= error_first;
  end

  assign hreadyout = ~(error_first | command_wait);
  assign hresp     = error_first | error_tail;

  // Command to clk. A command issued while this domain is still leaving reset
  // keeps its request through the remaining reset edges, which end at most two
  // edges after the issue.
  always_ff @(posedge hclk) begin
    issue_recent <= {issue_recent[0], command_issue};
  end

  always_ff @(posedge hclk) begin
    if (command_issue) begin
      command_request <= 1'b1;
    end else if (acknowledge_seen | (~rst_n & ~(|issue_recent))) begin
      command_request <= 1'b0;
    end
  end

  // Command fields are not reset, so they stay stable for a request that an
  // AHB reset drops while the core is still sampling it.
  always_ff @(posedge hclk) begin
    if (command_issue) begin
      command_window   <= phase_broadcast ? 4'hF : {4{phase_window}} & (4'd1 << phase_address[9:8]);
      command_clear    <= phase_address == ADDRESS_STATUS;
      command_snapshot <= phase_address == ADDRESS_SNAPSHOT;
      command_address  <= phase_address[7:2];
      command_data     <= hwdata[15:0];
    end
  end

  // Snapshot capture, once the acknowledge shows the held counters are stable
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      token_count <= '0;
      pair_count  <= '0;
    end else if (command_request & acknowledge_seen & command_snapshot) begin
      token_count <= token_held;
      pair_count  <= pair_held;
    end
  end

  // Read data
  assign status = {28'd0, busy, ~core_running, proto_error_seen, core_reset_seen};

  always_comb begin
    hrdata = '0;
    if (phase_valid & ~phase_write) begin
      case (phase_address)
        ADDRESS_ID:          hrdata = IDENTITY;
        ADDRESS_STATUS:      hrdata = status;
        ADDRESS_TOKEN_COUNT: hrdata = token_count;
        ADDRESS_PAIR_COUNT:  hrdata = pair_count;
        default:             hrdata = '0;
      endcase
    end
  end

endmodule
