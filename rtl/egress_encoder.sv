module egress_encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic        complete,
  input  logic        fill_word,
  input  logic [35:0] word,
  input  logic [6:0]  address,
  output logic        wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam logic [8:0] K28_5 = 9'h1BC;

  logic       rd_start;
  logic [8:0] char_in [4];
  logic [9:0] code [4];
  logic       rd [5];
  logic       eof;

  // an EOF takes D21.4 or D10.4 after negative disparity, D21.5 or D10.5
  // after positive, so that the line is negative behind it; an SOF keeps
  // D21.5 because its third character is D.x.0 to D.x.2
  assign eof = (word[35:27] == K28_5)
             & ~word[26]
             & ((word[22:18] == 5'd21) | (word[22:18] == 5'd10))
             & (word[25:24] == 2'b10)
             & ~word[17]
             & ((word[16:14] == 3'd3) | (word[16] & (word[16:14] != 3'd5)));

  always_comb begin
    char_in[0] = word[35:27];
    char_in[1] = eof ? {1'b0, 2'b10, rd_start, word[22:18]} : word[26:18];
    char_in[2] = word[17:9];
    char_in[3] = word[8:0];
  end

  assign rd[0] = rd_start;

  for (genvar i = 0; i < 4; i++) begin : g_char
    enc_8b10b u_enc (
      .char_in (char_in[i]),
      .rd_in   (rd[i]),
      .code    (code[i]),
      .rd_out  (rd[i+1])
    );
  end

  // disparity at the start of the word in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_start <= 1'b0;
    end else if (write && complete) begin
      rd_start <= rd[4];
    end
  end

  // write port register
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= address;
    wr_data <= {22'd0, fill_word, rd_start, code[0], code[1], code[2], code[3]};
  end

endmodule
