module gfpt_demap
  import gfpt_pkg::*;
#(
  parameter int LANES = 1
) (
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   tx_clk_a,
  input  logic                   tx_clk_b,
  input  logic                   tx_clk_c,
  input  logic                   reg_clk,
  input  logic                   scan_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_tx_a_n,
  input  logic                   rst_tx_b_n,
  input  logic                   rst_tx_c_n,
  input  logic                   rst_reg_n,

  // payload input, west edge
  input  logic [LANES*128-1:0]   slot_data,
  input  logic [LANES*5-1:0]     slot_client,
  input  logic [LANES-1:0]       slot_valid,

  // client status, south edge
  output logic [23:0]            stat_sync,
  output logic [23:0]            stat_alarm,

  // tile outputs, east edge
  output logic [319:0]           tile_a_data,
  output logic [319:0]           tile_b_data,
  output logic [319:0]           tile_c_data,

  // management port, south edge
  input  logic                   mgmt_req,
  input  logic                   mgmt_write,
  input  logic [9:0]             mgmt_addr,
  input  logic [15:0]            mgmt_wdata,
  output logic                   mgmt_ack,
  output logic [15:0]            mgmt_rdata,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CHANNELS       = LANES == 2 ? 4 : 6;
  localparam int ENTRIES        = LANES == 2 ? 16 : 20;
  localparam int CHANNELS_TOTAL = LANES * CHANNELS;

  // clock roots
  logic core_clk_root;
  logic tx_clk_a_root;
  logic tx_clk_b_root;
  logic tx_clk_c_root;
  logic reg_clk_root;

  clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_tx_clk_a_mux (
    .func_clk  (tx_clk_a),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_a_root)
  );

  clock_mux u_tx_clk_b_mux (
    .func_clk  (tx_clk_b),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_b_root)
  );

  clock_mux u_tx_clk_c_mux (
    .func_clk  (tx_clk_c),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk_c_root)
  );

  clock_mux u_reg_clk_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk_root)
  );

  // reset synchronizers
  logic       core_rst;
  logic       reg_rst;
  logic [2:0] tx_rst;

  reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk      (core_clk_root),
    .rst_n_in (rst_core_n),
    .rst      (core_rst)
  );

  reset_sync #(
    .STAGES (2)
  ) u_tx_a_reset (
    .clk      (tx_clk_a_root),
    .rst_n_in (rst_tx_a_n),
    .rst      (tx_rst[0])
  );

  reset_sync #(
    .STAGES (2)
  ) u_tx_b_reset (
    .clk      (tx_clk_b_root),
    .rst_n_in (rst_tx_b_n),
    .rst      (tx_rst[1])
  );

  reset_sync #(
    .STAGES (2)
  ) u_tx_c_reset (
    .clk      (tx_clk_c_root),
    .rst_n_in (rst_tx_c_n),
    .rst      (tx_rst[2])
  );

  reset_sync #(
    .STAGES (2)
  ) u_reg_reset (
    .clk      (reg_clk_root),
    .rst_n_in (rst_reg_n),
    .rst      (reg_rst)
  );

  // provisioning
  logic [CLIENTS-1:0]   client_enable;
  logic [CLIENTS-1:0]   client_lane;
  logic [CLIENTS*8-1:0] client_upi;
  logic [CLIENTS-1:0]   fresh_set;
  logic [CLIENTS-1:0]   client_discard;

  // lane events
  logic [LANES-1:0]         slot_drop;
  logic [LANES*CLIENTS-1:0] in_sync;
  logic [LANES-1:0]         sync_lost_valid;
  logic [LANES*5-1:0]       sync_lost_client;
  logic [LANES*3-1:0]       hdr_err_count;
  logic [LANES*5-1:0]       hdr_err_client;
  logic [LANES-1:0]         sb_valid;
  logic [LANES*5-1:0]       sb_client;
  logic [LANES-1:0]         sb_corrected;
  logic [LANES-1:0]         sb_uncorrectable;
  logic [LANES-1:0]         pool_drop_valid;
  logic [LANES*5-1:0]       pool_drop_client;
  logic [CLIENTS-1:0]       buffer_drop;

  // channel buses, at the pools and after the pipeline stage
  logic [CHANNELS_TOTAL-1:0]    pool_ch_valid;
  logic [CHANNELS_TOTAL*5-1:0]  pool_ch_client;
  logic [CHANNELS_TOTAL*36-1:0] pool_ch_chars;
  logic [CHANNELS_TOTAL*4-1:0]  pool_ch_char_valid;
  logic [CHANNELS_TOTAL-1:0]    pool_ch_last;
  logic [CHANNELS_TOTAL-1:0]    ch_valid;
  logic [CHANNELS_TOTAL*5-1:0]  ch_client;
  logic [CHANNELS_TOTAL*36-1:0] ch_chars;
  logic [CHANNELS_TOTAL*4-1:0]  ch_char_valid;
  logic [CHANNELS_TOTAL-1:0]    ch_last;
  logic [CLIENTS-1:0]           egress_discard;

  // lanes and pools
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [511:0] sb_data;
    logic [7:0]   sb_flags;

    lane #(
      .LANE_ID (l)
    ) u_lane (
      .clk              (core_clk_root),
      .rst              (core_rst),
      .test_enable      (scan_en),
      .slot_data        (slot_data[128*l+:128]),
      .slot_client      (slot_client[5*l+:5]),
      .slot_valid       (slot_valid[l]),
      .client_enable    (client_enable),
      .client_lane      (client_lane),
      .client_upi       (client_upi),
      .fresh_set        (fresh_set),
      .slot_drop        (slot_drop[l]),
      .in_sync          (in_sync[CLIENTS*l+:CLIENTS]),
      .sync_lost_valid  (sync_lost_valid[l]),
      .sync_lost_client (sync_lost_client[5*l+:5]),
      .hdr_err_count    (hdr_err_count[3*l+:3]),
      .hdr_err_client   (hdr_err_client[5*l+:5]),
      .sb_valid         (sb_valid[l]),
      .sb_client        (sb_client[5*l+:5]),
      .sb_data          (sb_data),
      .sb_flags         (sb_flags),
      .sb_uncorrectable (sb_uncorrectable[l]),
      .sb_corrected     (sb_corrected[l])
    );

    egress_pool #(
      .ENTRIES  (ENTRIES),
      .CHANNELS (CHANNELS)
    ) u_pool (
      .clk              (core_clk_root),
      .rst              (core_rst),
      .test_enable      (scan_en),
      .sb_valid         (sb_valid[l]),
      .sb_client        (sb_client[5*l+:5]),
      .sb_data          (sb_data),
      .sb_flags         (sb_flags),
      .sb_uncorrectable (sb_uncorrectable[l]),
      .client_discard   (client_discard),
      .ch_valid         (pool_ch_valid[CHANNELS*l+:CHANNELS]),
      .ch_client        (pool_ch_client[5*CHANNELS*l+:5*CHANNELS]),
      .ch_chars         (pool_ch_chars[36*CHANNELS*l+:36*CHANNELS]),
      .ch_char_valid    (pool_ch_char_valid[4*CHANNELS*l+:4*CHANNELS]),
      .ch_last          (pool_ch_last[CHANNELS*l+:CHANNELS]),
      .pool_drop_valid  (pool_drop_valid[l]),
      .pool_drop_client (pool_drop_client[5*l+:5])
    );
  end

  // channel buses
  // the pool's channel registers drive the packers directly, because a register
  // stage here would put a superblock that starts with pads over the latency budget
  assign ch_valid       = pool_ch_valid;
  assign ch_client      = pool_ch_client;
  assign ch_chars       = pool_ch_chars;
  assign ch_char_valid  = pool_ch_char_valid;
  assign ch_last        = pool_ch_last;
  assign egress_discard = client_discard;

  // client egress, eight clients a tile
  logic [2:0]   tile_clk;
  logic [959:0] tile_data;

  assign tile_clk    = {tx_clk_c_root, tx_clk_b_root, tx_clk_a_root};
  assign tile_a_data = tile_data[319:0];
  assign tile_b_data = tile_data[639:320];
  assign tile_c_data = tile_data[959:640];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    client_egress #(
      .CLIENT_ID      (c),
      .CHANNELS_TOTAL (CHANNELS_TOTAL)
    ) u_egress (
      .core_clk      (core_clk_root),
      .core_rst      (core_rst),
      .test_enable   (scan_en),
      .enable        (client_enable[c]),
      .discard       (egress_discard[c]),
      .ch_valid      (ch_valid),
      .ch_client     (ch_client),
      .ch_chars      (ch_chars),
      .ch_char_valid (ch_char_valid),
      .ch_last       (ch_last),
      .buffer_drop   (buffer_drop[c]),
      .tx_clk        (tile_clk[c/8]),
      .tx_rst        (tx_rst[c/8]),
      .tile_data     (tile_data[40*c+:40])
    );
  end

  // management
  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [15:0] req_wdata;
  logic        reg_ready;
  logic        core_ack;
  logic [15:0] core_rdata;
  logic        core_ready;

  mgmt_port u_mgmt_port (
    .clk        (reg_clk_root),
    .rst        (reg_rst),
    .mgmt_req   (mgmt_req),
    .mgmt_write (mgmt_write),
    .mgmt_addr  (mgmt_addr),
    .mgmt_wdata (mgmt_wdata),
    .mgmt_ack   (mgmt_ack),
    .mgmt_rdata (mgmt_rdata),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .reg_ready  (reg_ready),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_ready (core_ready)
  );

  reg_engine #(
    .LANES (LANES)
  ) u_reg_engine (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .reg_ready        (reg_ready),
    .ack              (core_ack),
    .rdata            (core_rdata),
    .core_ready       (core_ready),
    .client_enable    (client_enable),
    .client_lane      (client_lane),
    .client_upi       (client_upi),
    .fresh_set        (fresh_set),
    .client_discard   (client_discard),
    .slot_drop        (slot_drop),
    .in_sync          (in_sync),
    .sync_lost_valid  (sync_lost_valid),
    .sync_lost_client (sync_lost_client),
    .hdr_err_count    (hdr_err_count),
    .hdr_err_client   (hdr_err_client),
    .sb_valid         (sb_valid),
    .sb_client        (sb_client),
    .sb_corrected     (sb_corrected),
    .sb_uncorrectable (sb_uncorrectable),
    .pool_drop_valid  (pool_drop_valid),
    .pool_drop_client (pool_drop_client),
    .buffer_drop      (buffer_drop),
    .stat_sync        (stat_sync),
    .stat_alarm       (stat_alarm)
  );

  // test
  // scan_en opens the clock gates here, and reaches the flops with scan_in when the chains are
  // stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

endmodule
