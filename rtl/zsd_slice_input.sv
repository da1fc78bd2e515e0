// Input buffer of eight blocks, written straight from the slice ports with
// each block's position bitmap. The head block is popped into the detect
// register only when the token slots and ring rows that it and the blocks
// already on their way to allocation may take are free. An empty block is
// dropped there unless it closes its token, and every pop returns a credit.
module zsd_slice_input (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_tag,
  input  logic         in_tile,
  input  logic [2:0]   in_block,
  input  logic         in_last,
  output logic         in_credit,

  input  logic [4:0]   free_slots,
  input  logic [6:0]   used_rows,
  input  logic         prefix_valid,
  input  logic         prefix_start,

  output logic         detect_valid,
  output logic         detect_start,
  output logic         detect_last,
  output logic [7:0]   detect_tag,
  output logic         detect_tile,
  output logic [2:0]   detect_block,
  output logic [127:0] detect_data,
  output logic [15:0]  detect_bitmap
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 157;

  // Block storage
  logic [15:0]      in_bitmap;
  logic [WIDTH-1:0] storage [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;

  zsd_zero_detect u_zero_detect (
    .data   (in_data),
    .bitmap (in_bitmap)
  );

  always_ff @(posedge clk) begin
    if (in_valid)
      storage[write_pointer] <= {in_last, in_block, in_tile, in_tag, in_bitmap, in_data};
  end

  logic [127:0] head_data;
  logic [15:0]  head_bitmap;
  logic [7:0]   head_tag;
  logic         head_tile;
  logic [2:0]   head_block;
  logic         head_last;

  assign {head_last, head_block, head_tile, head_tag, head_bitmap, head_data} = storage[read_pointer];

  // Admission
  logic       token_open;
  logic       head_valid;
  logic       head_start;
  logic       head_nonempty;
  logic [1:0] slots_needed;
  logic [1:0] rows_needed;
  logic [7:0] rows_after;
  logic       pop;

  assign head_valid    = count != 4'd0;
  assign head_start    = !token_open;
  assign head_nonempty = head_bitmap != 16'd0;
  assign slots_needed  = 2'(head_start) + 2'(detect_valid && detect_start) + 2'(prefix_valid && prefix_start);
  assign rows_needed   = 2'd1 + 2'(detect_valid) + 2'(prefix_valid);
  assign rows_after    = {1'b0, used_rows} + {6'd0, rows_needed};

  // Rows are freed in token order, so a long old token can hold the ring head
  // while younger short tokens finish. A block is popped only while the rows
  // in use, plus one for it and for each block on its way to allocation, stay
  // within 127, which also keeps the tail off the head. Each of those blocks
  // that starts a token needs a free slot as well.
  assign pop = head_valid
            && ({3'd0, slots_needed} <= free_slots)
            && (rows_after <= 8'd127);

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(in_valid) - 4'(pop);
    end
  end

  // Token framing as seen by allocation, which never sees a dropped block
  always_ff @(posedge clk) begin
    if (reset)
      token_open <= 1'b0;
    else if (pop && (head_nonempty || head_last))
      token_open <= !head_last;
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (reset)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

  // Detect register
  always_ff @(posedge clk) begin
    if (reset)
      detect_valid <= 1'b0;
    else
      detect_valid <= pop && (head_nonempty || head_last);
  end

  always_ff @(posedge clk) begin
    detect_start  <= head_start;
    detect_last   <= head_last;
    detect_tag    <= head_tag;
    detect_tile   <= head_tile;
    detect_block  <= head_block;
    detect_data   <= head_data;
    detect_bitmap <= head_bitmap;
  end

endmodule
