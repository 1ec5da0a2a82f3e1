package gfpt_pkg;

  localparam int CLIENTS = 24;
  localparam int CLIENT_BITS = 5;
  localparam int WORD_BYTES = 16;
  localparam int WORD_BITS = 128;

  // context memory
  localparam int CTX_MACROS = 10;
  localparam int CTX_BITS = 640;
  localparam int CTX_ADDR_BITS = 6;

  // superblock
  localparam int SB_BYTES = 67;
  localparam int SB_BITS = 536;
  localparam int SB_DATA_BITS = 512;
  localparam int SB_FLAG_BITS = 8;

  // egress buffer
  localparam int EGRESS_WORDS = 128;
  localparam int EGRESS_ADDR_BITS = 7;
  localparam int CHAR_BITS = 10;
  localparam int PORT_BITS = 40;

  // management port
  localparam int MGMT_ADDR_BITS = 10;
  localparam int MGMT_DATA_BITS = 16;

  // scan chains: 20 on core_clk, one on each tile clock, one on reg_clk
  localparam int CORE_CHAINS = 20;
  localparam int SCAN_CHAINS = 24;

endpackage
