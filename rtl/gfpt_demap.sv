module gfpt_demap
  import gfpt_pkg::*;
#(
  parameter int LANES = 2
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

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
