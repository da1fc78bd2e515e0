// Stonefish-ZSD top level. The spine registers activation beats, deals each
// token's nonempty blocks to one of four slices by credit, broadcasts weight
// rows and registers the slices' pairs towards the MAC array. An AHB-Lite
// register file in hclk reaches the core through request and acknowledge
// handshakes.
module stonefish_zsd #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 act_valid,
  output logic                 act_ready,
  input  logic [511:0]         act_data,
  input  logic [7:0]           act_tag,
  input  logic                 act_tile,
  input  logic                 act_last,

  input  logic                 wgt_valid,
  input  logic [7:0]           wgt_addr,
  input  logic [63:0]          wgt_data,

  output logic [32*LANES-1:0]  mac_value,
  output logic [256*LANES-1:0] mac_weight,
  output logic [16*LANES-1:0]  mac_slot,
  output logic [3:0]           mac_done_valid,
  output logic [15:0]          mac_done_slot,
  output logic [31:0]          mac_done_tag,

  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [31:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [39:0]          scan_in,
  output logic [39:0]          scan_out
);

  logic                 core_rst_n;
  logic                 bus_rst_n;

  logic                 room;
  logic [1:0]           deal_slice;
  logic                 first_taken;
  logic                 beat_write;
  logic                 beat_skip;
  logic [1:0]           beat_slice;
  logic [511:0]         beat_data;
  logic [3:0]           beat_mask;
  logic                 beat_second;
  logic [7:0]           beat_tag;
  logic                 beat_tile;
  logic                 proto_error;
  logic                 token_taken;

  logic [3:0]           link_valid;
  logic [511:0]         link_data;
  logic [31:0]          link_tag;
  logic [3:0]           link_tile;
  logic [11:0]          link_block;
  logic [3:0]           link_last;
  logic [3:0]           link_credit;

  logic                 row_valid;
  logic [7:0]           row_addr;
  logic [63:0]          row_data;

  logic [32*LANES-1:0]  out_value;
  logic [256*LANES-1:0] out_weight;
  logic [16*LANES-1:0]  out_slot;
  logic [3:0]           out_done_valid;
  logic [15:0]          out_done_slot;
  logic [31:0]          out_done_tag;

  logic [3:0]           cfg_valid;
  logic [5:0]           cfg_addr;
  logic [15:0]          cfg_wdata;

  logic                 command_request;
  logic [3:0]           command_window;
  logic                 command_clear;
  logic                 command_snapshot;
  logic [5:0]           command_address;
  logic [15:0]          command_data;
  logic                 command_acknowledge;
  logic                 core_reset_flag;
  logic                 proto_error_flag;
  logic [31:0]          token_held;
  logic [31:0]          pair_held;

  // Resets
  zsd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  zsd_reset_sync u_bus_reset_sync (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (bus_rst_n)
  );

  // Activation path
  zsd_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .act_tag     (act_tag),
    .act_tile    (act_tile),
    .act_last    (act_last),
    .room        (room),
    .deal_slice  (deal_slice),
    .first_taken (first_taken),
    .beat_write  (beat_write),
    .beat_skip   (beat_skip),
    .beat_slice  (beat_slice),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .beat_second (beat_second),
    .beat_tag    (beat_tag),
    .beat_tile   (beat_tile),
    .proto_error (proto_error),
    .token_taken (token_taken)
  );

  zsd_dealer u_dealer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .first_taken (first_taken),
    .room        (room),
    .deal_slice  (deal_slice),
    .beat_write  (beat_write),
    .beat_skip   (beat_skip),
    .beat_slice  (beat_slice),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .beat_second (beat_second),
    .beat_tag    (beat_tag),
    .beat_tile   (beat_tile),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_tag    (link_tag),
    .link_tile   (link_tile),
    .link_block  (link_block),
    .link_last   (link_last),
    .link_credit (link_credit)
  );

  // Weight broadcast
  zsd_weight_pipe u_weight_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .wgt_valid (wgt_valid),
    .wgt_addr  (wgt_addr),
    .wgt_data  (wgt_data),
    .row_valid (row_valid),
    .row_addr  (row_addr),
    .row_data  (row_data)
  );

  // Slices
  zsd_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (link_valid[0]),
    .in_data        (link_data[127:0]),
    .in_tag         (link_tag[7:0]),
    .in_tile        (link_tile[0]),
    .in_block       (link_block[2:0]),
    .in_last        (link_last[0]),
    .in_credit      (link_credit[0]),
    .wgt_valid      (row_valid),
    .wgt_addr       (row_addr),
    .wgt_data       (row_data),
    .out_value      (out_value[8*LANES-1:0]),
    .out_weight     (out_weight[64*LANES-1:0]),
    .out_slot       (out_slot[4*LANES-1:0]),
    .out_done_valid (out_done_valid[0]),
    .out_done_slot  (out_done_slot[3:0]),
    .out_done_tag   (out_done_tag[7:0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  zsd_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (link_valid[1]),
    .in_data        (link_data[255:128]),
    .in_tag         (link_tag[15:8]),
    .in_tile        (link_tile[1]),
    .in_block       (link_block[5:3]),
    .in_last        (link_last[1]),
    .in_credit      (link_credit[1]),
    .wgt_valid      (row_valid),
    .wgt_addr       (row_addr),
    .wgt_data       (row_data),
    .out_value      (out_value[16*LANES-1:8*LANES]),
    .out_weight     (out_weight[128*LANES-1:64*LANES]),
    .out_slot       (out_slot[8*LANES-1:4*LANES]),
    .out_done_valid (out_done_valid[1]),
    .out_done_slot  (out_done_slot[7:4]),
    .out_done_tag   (out_done_tag[15:8]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  zsd_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (link_valid[2]),
    .in_data        (link_data[383:256]),
    .in_tag         (link_tag[23:16]),
    .in_tile        (link_tile[2]),
    .in_block       (link_block[8:6]),
    .in_last        (link_last[2]),
    .in_credit      (link_credit[2]),
    .wgt_valid      (row_valid),
    .wgt_addr       (row_addr),
    .wgt_data       (row_data),
    .out_value      (out_value[24*LANES-1:16*LANES]),
    .out_weight     (out_weight[192*LANES-1:128*LANES]),
    .out_slot       (out_slot[12*LANES-1:8*LANES]),
    .out_done_valid (out_done_valid[2]),
    .out_done_slot  (out_done_slot[11:8]),
    .out_done_tag   (out_done_tag[23:16]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  zsd_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (link_valid[3]),
    .in_data        (link_data[511:384]),
    .in_tag         (link_tag[31:24]),
    .in_tile        (link_tile[3]),
    .in_block       (link_block[11:9]),
    .in_last        (link_last[3]),
    .in_credit      (link_credit[3]),
    .wgt_valid      (row_valid),
    .wgt_addr       (row_addr),
    .wgt_data       (row_data),
    .out_value      (out_value[32*LANES-1:24*LANES]),
    .out_weight     (out_weight[256*LANES-1:192*LANES]),
    .out_slot       (out_slot[16*LANES-1:12*LANES]),
    .out_done_valid (out_done_valid[3]),
    .out_done_slot  (out_done_slot[15:12]),
    .out_done_tag   (out_done_tag[31:24]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // Spine chains, stitched in layout
  assign scan_out[39:32] = '0;

  // Egress
  zsd_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .out_value      (out_value),
    .out_weight     (out_weight),
    .out_slot       (out_slot),
    .out_done_valid (out_done_valid),
    .out_done_slot  (out_done_slot),
    .out_done_tag   (out_done_tag),
    .mac_value      (mac_value),
    .mac_weight     (mac_weight),
    .mac_slot       (mac_slot),
    .mac_done_valid (mac_done_valid),
    .mac_done_slot  (mac_done_slot),
    .mac_done_tag   (mac_done_tag)
  );

  // Register file
  zsd_core_status #(
    .LANES (LANES)
  ) u_core_status (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .proto_error         (proto_error),
    .token_taken         (token_taken),
    .mac_value           (mac_value),
    .command_request     (command_request),
    .command_window      (command_window),
    .command_clear       (command_clear),
    .command_snapshot    (command_snapshot),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .core_reset_flag     (core_reset_flag),
    .proto_error_flag    (proto_error_flag),
    .token_held          (token_held),
    .pair_held           (pair_held)
  );

  zsd_ahb_regs #(
    .LANES (LANES)
  ) u_ahb_regs (
    .hclk                (hclk),
    .rst_n               (bus_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .command_request     (command_request),
    .command_window      (command_window),
    .command_clear       (command_clear),
    .command_snapshot    (command_snapshot),
    .command_address     (command_address),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .core_rst_n          (core_rst_n),
    .core_reset_flag     (core_reset_flag),
    .proto_error_flag    (proto_error_flag),
    .token_held          (token_held),
    .pair_held           (pair_held)
  );

endmodule
