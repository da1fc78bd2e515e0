// Shared sizes, register map and stimulus types of the top-level testbench
package zsd_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int SLICES = 4;
  localparam int ALL_LANES = LANES * SLICES;
  localparam int CHANNELS = 128;
  localparam int SLOTS = 16;
  localparam int TAGS = 256;
  localparam int ROWS = 256;

  // Register map
  localparam logic [31:0] ID_ADDRESS = 32'h000;
  localparam logic [31:0] STATUS_ADDRESS = 32'h004;
  localparam logic [31:0] SNAPSHOT_ADDRESS = 32'h008;
  localparam logic [31:0] TOKEN_COUNT_ADDRESS = 32'h010;
  localparam logic [31:0] PAIR_COUNT_ADDRESS = 32'h014;
  localparam logic [31:0] SLICE_WINDOW = 32'h400;
  localparam logic [31:0] BROADCAST_WINDOW = 32'h800;
  localparam logic [31:0] ID_VALUE = 32'h5A5D_0108;

  localparam int CORE_RESET_BIT = 0;
  localparam int PROTO_ERR_BIT = 1;
  localparam int CORE_IN_RESET_BIT = 2;
  localparam int BUSY_BIT = 3;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct packed {
    logic valid;
    logic [7:0] address;
    logic [63:0] data;
  } weight_write_t;

  // The top byte names tile and channel and the next one the load, so every
  // row of every load differs and a pair's row tells which channel it serves.
  function automatic logic [63:0] weight_row(input logic tile, input logic [6:0] channel, input logic [7:0] load);
    logic [31:0] first;
    logic [31:0] second;
    first = {8'hC5, load, tile, channel, 8'h3B} * 32'h9E37_79B1;
    first = first ^ (first >> 15);
    second = first * 32'h85EB_CA6B;
    second = second ^ (second >> 13);
    return {tile, channel, load, first[23:0], second[23:0]};
  endfunction

endpackage
