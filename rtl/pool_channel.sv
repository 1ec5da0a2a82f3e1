module pool_channel #(
  parameter int ENTRIES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  assign_valid,
  input  logic [ENTRIES-1:0]    assign_entry,
  input  logic [ENTRIES*65-1:0] entry_block,
  input  logic [ENTRIES-1:0]    entry_last,
  input  logic [ENTRIES-1:0]    entry_uncorrectable,
  input  logic [ENTRIES*5-1:0]  entry_client,
  input  logic [ENTRIES-1:0]    entry_kill,
  input  logic [23:0]           client_discard,
  output logic                  busy,
  output logic [ENTRIES-1:0]    selected,
  output logic                  take,
  output logic                  ch_valid,
  output logic [4:0]            ch_client,
  output logic [35:0]           ch_chars,
  output logic [3:0]            ch_char_valid,
  output logic                  ch_last
);

  // block of the selected entry
  logic [64:0] fetch_block;
  logic        fetch_last;
  logic        fetch_uncorrectable;
  logic [4:0]  fetch_client;

  always_comb begin
    fetch_block = '0;
    fetch_last = 1'b0;
    fetch_uncorrectable = 1'b0;
    fetch_client = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fetch_block = fetch_block | ({65{selected[i]}} & entry_block[65*i +: 65]);
      fetch_last = fetch_last | (selected[i] & entry_last[i]);
      fetch_uncorrectable = fetch_uncorrectable | (selected[i] & entry_uncorrectable[i]);
      fetch_client = fetch_client | ({5{selected[i]}} & entry_client[5*i +: 5]);
    end
  end

  // block register, read in two halves
  logic        block_valid;
  logic        block_half;
  logic [64:0] block;
  logic        block_last;
  logic        block_uncorrectable;
  logic [4:0]  block_client;
  logic [31:0] discard_wide;
  logic        block_discard;
  logic        selected_kill;

  assign discard_wide = {8'd0, client_discard};
  assign block_discard = block_valid & discard_wide[block_client];
  assign selected_kill = |(selected & entry_kill);
  assign take = busy & (~block_valid | block_half);

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (rst | assign_valid | selected_kill | (take & fetch_last)),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      busy <= 1'b0;
      selected <= '0;
    end else if (assign_valid) begin
      busy <= |(assign_entry & ~entry_kill);
      selected <= assign_entry & ~entry_kill;
    end else if (selected_kill | (take & fetch_last)) begin
      busy <= 1'b0;
      selected <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_half <= 1'b0;
    end else if (take & ~selected_kill) begin
      block_valid <= 1'b1;
      block_half <= 1'b0;
    end else if (block_half | block_discard) begin
      block_valid <= 1'b0;
      block_half <= 1'b0;
    end else if (block_valid) begin
      block_half <= 1'b1;
    end
  end

  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= fetch_block;
    block_last <= fetch_last;
    block_uncorrectable <= fetch_uncorrectable;
    block_client <= fetch_client;
  end

  // decode and hand out four characters
  logic [71:0] chars;
  logic [7:0]  char_valid;

  decode_65b u_decode (
    .block_flag    (block[64]),
    .block_data    (block[63:0]),
    .uncorrectable (block_uncorrectable),
    .chars         (chars),
    .char_valid    (char_valid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_valid <= 1'b0;
    end else begin
      ch_valid <= block_valid & ~block_discard;
    end
  end

  always_ff @(posedge clk) begin
    ch_client <= block_client;
    ch_chars <= block_half ? chars[35:0] : chars[71:36];
    ch_char_valid <= block_half ? char_valid[3:0] : char_valid[7:4];
    ch_last <= block_valid & block_last & block_half;
  end

endmodule
