// Deal buffer and link of one slice. Beats are stored whole with their presence
// masks, and the link register takes the head beat's present blocks, lowest
// first, one a cycle while a credit is held. Two entries are reserved when a
// token's first beat is dealt here, and one is given back if that beat is empty.
module zsd_deal_buffer #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve,
  input  logic         skip,
  input  logic         write,
  input  logic [511:0] beat_data,
  input  logic [3:0]   beat_mask,
  input  logic         beat_second,
  input  logic [7:0]   beat_tag,
  input  logic         beat_tile,
  output logic         room,

  output logic         link_valid,
  output logic [127:0] link_data,
  output logic [7:0]   link_tag,
  output logic         link_tile,
  output logic [2:0]   link_block,
  output logic         link_last,
  input  logic         credit_return
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [511:0]           entry_data   [DEPTH];
  logic [3:0]             entry_mask   [DEPTH];
  logic                   entry_second [DEPTH];
  logic [7:0]             entry_tag    [DEPTH];
  logic                   entry_tile   [DEPTH];
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       read_pointer;
  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] used_kept;
  logic [3:0]             credits;
  logic                   credit_seen;
  logic [511:0]           head_data;
  logic [3:0]             head_mask;
  logic                   head_second;
  logic [7:0]             head_tag;
  logic                   head_tile;
  logic [3:0]             head_sent;
  logic [3:0]             remaining;
  logic [3:0]             pick;
  logic [127:0]           block_data;
  logic                   send;
  logic                   pop;

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    zsd_deal_entry u_entry (
      .clk          (clk),
      .scan_en      (scan_en),
      .write        (write & write_pointer[index]),
      .beat_data    (beat_data),
      .beat_mask    (beat_mask),
      .beat_second  (beat_second),
      .beat_tag     (beat_tag),
      .beat_tile    (beat_tile),
      .entry_data   (entry_data[index]),
      .entry_mask   (entry_mask[index]),
      .entry_second (entry_second[index]),
      .entry_tag    (entry_tag[index]),
      .entry_tile   (entry_tile[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer  <= DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid & ~(read_pointer & {DEPTH{pop}})) | (write_pointer & {DEPTH{write}});
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // Head beat
  always_comb begin
    head_data   = '0;
    head_mask   = '0;
    head_second = 1'b0;
    head_tag    = '0;
    head_tile   = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer[index]) begin
        head_data   = head_data | entry_data[index];
        head_mask   = head_mask | (entry_mask[index] & {4{entry_valid[index]}});
        head_second = head_second | entry_second[index];
        head_tag    = head_tag | entry_tag[index];
        head_tile   = head_tile | entry_tile[index];
      end
    end
  end

  // Next block
  assign remaining = head_mask & ~head_sent;
  assign pick      = remaining & (~remaining + 4'd1);
  assign send      = (|remaining) & (credits != 4'd0);
  assign pop       = send & (remaining == pick);

  always_comb begin
    block_data = '0;
    for (int block = 0; block < 4; block++) begin
      if (pick[block]) begin
        block_data = block_data | head_data[128*block +: 128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sent <= '0;
    end else if (pop) begin
      head_sent <= '0;
    end else if (send) begin
      head_sent <= head_sent | pick;
    end
  end

  // Link register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      link_data  <= block_data;
      link_tag   <= head_tag;
      link_tile  <= head_tile;
      link_block <= {head_second, pick[3] | pick[2], pick[3] | pick[1]};
      link_last  <= head_second & pick[3];
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      credits     <= 4'd8;
    end else begin
      credit_seen <= credit_return;
      credits     <= credits + {3'd0, credit_seen} - {3'd0, send};
    end
  end

  // Room for a whole token is judged on the registered count, which keeps block
  // presence off the path to act_ready. The late reservation only selects a sum.
  assign used_kept = used - COUNT_WIDTH'(skip) - COUNT_WIDTH'(pop);
  assign room      = used <= COUNT_WIDTH'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (reserve) begin
      used <= used_kept + COUNT_WIDTH'(2);
    end else begin
      used <= used_kept;
    end
  end

endmodule
