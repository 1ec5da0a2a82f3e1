module client_egress #(
  parameter int CLIENT_ID = 0,
  parameter int CHANNELS_TOTAL = 8
) (
  // core side
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         test_enable,
  input  logic                         enable,
  input  logic                         discard,
  input  logic [CHANNELS_TOTAL-1:0]    ch_valid,
  input  logic [CHANNELS_TOTAL*5-1:0]  ch_client,
  input  logic [CHANNELS_TOTAL*36-1:0] ch_chars,
  input  logic [CHANNELS_TOTAL*4-1:0]  ch_char_valid,
  input  logic [CHANNELS_TOTAL-1:0]    ch_last,
  output logic                         buffer_drop,

  // tile side
  input  logic                         tx_clk,
  input  logic                         tx_rst,
  output logic [39:0]                  tile_data
);

  localparam int HIGH_MARK = 80;
  localparam int LOW_MARK = 48;
  localparam int RESTART_MARK = 64;

  // ready flags, set after each reset
  logic core_ready;
  logic tx_ready;

  always_ff @(posedge core_clk) begin
    core_ready <= ~core_rst;
  end

  always_ff @(posedge tx_clk) begin
    tx_ready <= ~tx_rst;
  end

  // tile side seen on core_clk
  logic       tx_ready_sync;
  logic [1:0] tx_ready_history;
  logic       tx_usable;
  logic [7:0] read_gray;
  logic [7:0] read_gray_sync;
  logic [7:0] read_pointer;

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_tx_ready_sync (
    .clk (core_clk),
    .d   (tx_ready),
    .q   (tx_ready_sync)
  );

  sync_cell #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_ready_history <= 2'b00;
    end else begin
      tx_ready_history <= {tx_ready_history[0], tx_ready_sync};
    end
  end

  assign tx_usable = tx_ready_sync & (&tx_ready_history);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // write pointer and fill
  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] core_fill;
  logic       full;
  logic       above_high;
  logic       write;
  logic       complete;
  logic       fill_word;
  logic [35:0] word;
  logic       drop;

  // the read pointer seen here is older than the real one, so both flags
  // err toward a fuller buffer
  assign core_fill = write_pointer - read_pointer;
  assign full = (write_pointer[7] != read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);

  always_ff @(posedge core_clk) begin
    above_high <= core_fill > 8'(HIGH_MARK);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !tx_usable) begin
      write_pointer <= 8'd0;
    end else if (write && complete) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // the gray pointer moves at the edge at which the macro takes the word,
  // and at a reset one cycle after the ready flag falls
  always_ff @(posedge core_clk) begin
    write_gray <= write_pointer ^ (write_pointer >> 1);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      buffer_drop <= 1'b0;
    end else begin
      buffer_drop <= drop;
    end
  end

  // packer and encoder
  egress_packer #(
    .CLIENT_ID      (CLIENT_ID),
    .CHANNELS_TOTAL (CHANNELS_TOTAL)
  ) u_packer (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .enable        (enable),
    .discard       (discard),
    .ch_valid      (ch_valid),
    .ch_client     (ch_client),
    .ch_chars      (ch_chars),
    .ch_char_valid (ch_char_valid),
    .ch_last       (ch_last),
    .far_ready     (tx_usable),
    .full          (full),
    .above_high    (above_high),
    .write         (write),
    .complete      (complete),
    .fill_word     (fill_word),
    .word          (word),
    .drop          (drop)
  );

  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;

  egress_encoder u_encoder (
    .clk       (core_clk),
    .rst       (core_rst),
    .write     (write),
    .complete  (complete),
    .fill_word (fill_word),
    .word      (word),
    .address   (write_pointer[6:0]),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  // core side seen on tx_clk
  logic       core_ready_sync;
  logic       core_ready_history;
  logic       core_usable;
  logic [7:0] write_gray_sync;
  logic [7:0] write_pointer_sync;

  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_ready_sync (
    .clk (tx_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  sync_cell #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_write_gray_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      core_ready_history <= 1'b0;
    end else begin
      core_ready_history <= core_ready_sync;
    end
  end

  assign core_usable = core_ready_sync & core_ready_history;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  // buffer and read side
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;

  ram_egress u_ram (
    .wr_clk  (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (tx_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  egress_read #(
    .LOW_MARK     (LOW_MARK),
    .RESTART_MARK (RESTART_MARK)
  ) u_read (
    .clk           (tx_clk),
    .rst           (tx_rst),
    .far_ready     (core_usable),
    .write_pointer (write_pointer_sync),
    .rd_data       (rd_data[41:0]),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .read_gray     (read_gray),
    .tile_data     (tile_data)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63 to 42 of the stored word are written as zero
  logic [21:0] rd_data_unused;
  assign rd_data_unused = rd_data[63:42];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
