module lane_context (
  input  logic         clk,
  input  logic         rst,
  input  logic [23:0]  fresh_set,

  // read at the RD stage
  input  logic         read_valid,
  input  logic [4:0]   read_client,
  output logic         read_fresh,

  // context selection at the CX stage
  input  logic         select_fresh,
  input  logic [4:1]   select_near,
  input  logic [67:0]  near_one_frame,
  input  logic [67:0]  near_two_frame,
  output logic [639:0] context_word,

  // new context word from the SB stage
  input  logic         write_valid,
  input  logic [4:0]   write_client,
  input  logic [639:0] write_word,
  output logic         bank_valid,
  output logic [4:0]   bank_client,
  output logic [639:0] bank_word
);

  localparam int FRAME_LSB = 572;

  // hunt, payload header complete, empty superblock, frame discarded
  localparam logic [639:0] INITIAL = {14'd0, 1'b1, 24'd0, 7'd0, 3'd4, 17'd0, 2'd0, 1'b1, 43'd0, 528'd0};

  // fresh flags
  logic [23:0] fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (fresh_set[c]) begin
          fresh[c] <= 1'b1;
        end else if (read_valid && read_client == 5'(c)) begin
          fresh[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_fresh = 1'b0;
    for (int c = 0; c < 24; c++) begin
      if (read_client == 5'(c)) begin
        read_fresh = fresh[c];
      end
    end
  end

  // write-back bank and the word written at the last edge
  logic [639:0] last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_client <= write_client;
    bank_word <= write_word;
    last_word <= bank_word;
  end

  // context macros, macro m holds bits 64m+63 to 64m
  logic [639:0] macro_word;

  for (genvar m = 0; m < 10; m++) begin : g_macro
    ram_ctx u_ram (
      .clk     (clk),
      .rd_en   (read_valid),
      .rd_addr ({1'b0, read_client}),
      .rd_data (macro_word[64 * m +: 64]),
      .wr_en   (bank_valid),
      .wr_addr ({1'b0, bank_client}),
      .wr_data (bank_word[64 * m +: 64])
    );
  end

  // nearest source wins; distances 1 and 2 carry only the frame part here
  logic [639:0] far_word;

  always_comb begin
    if (select_fresh) begin
      far_word = INITIAL;
    end else if (select_near[3]) begin
      far_word = bank_word;
    end else if (select_near[4]) begin
      far_word = last_word;
    end else begin
      far_word = macro_word;
    end
    context_word = far_word;
    if (select_near[1]) begin
      context_word[639:FRAME_LSB] = near_one_frame;
    end else if (select_near[2]) begin
      context_word[639:FRAME_LSB] = near_two_frame;
    end
  end

endmodule
