module egress_read #(
  parameter int LOW_MARK = 48,
  parameter int RESTART_MARK = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        far_ready,
  input  logic [7:0]  write_pointer,
  input  logic [41:0] rd_data,
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  output logic [7:0]  read_gray,
  output logic [39:0] tile_data
);

  localparam logic [39:0] IDLE_NEGATIVE = 40'h3EAA2AAAAA;
  localparam logic [39:0] IDLE_POSITIVE = 40'hC16ADAAAAA;
  localparam logic [39:0] EOFA_NEGATIVE = 40'h3EAA2ABAA1;
  localparam logic [39:0] EOFA_POSITIVE = 40'hC16AAABAA1;
  localparam logic [9:0]  K28_5_NEGATIVE = 10'b0011111010;
  localparam logic [9:0]  K28_5_POSITIVE = 10'b1100000101;
  localparam logic [9:0]  D21_5 = 10'b1010101010;

  logic [7:0]  pointer;
  logic        running;
  logic        repeated;
  logic        in_frame;
  logic        line_rd;

  logic [7:0]  fill;
  logic [39:0] stored;
  logic        stored_rd;
  logic        stored_fill;
  logic        rd_match;

  assign fill = write_pointer - pointer;
  assign stored = rd_data[39:0];
  assign stored_rd = rd_data[40];
  assign stored_fill = rd_data[41];
  assign rd_match = stored_rd == line_rd;

  // frame boundaries on the line, from the 10-bit codes
  logic [9:0] first;
  logic [9:0] second;
  logic [3:0] third_tail;
  logic       comma;
  logic       second_eof;
  logic       sof;
  logic       eof;

  assign first = stored[39:30];
  assign second = stored[29:20];
  assign third_tail = stored[13:10];
  assign comma = (first == K28_5_NEGATIVE) | (first == K28_5_POSITIVE);
  assign second_eof = ((second[9:4] == 6'b101010) | (second[9:4] == 6'b010101))
                    & ((second[3:0] == 4'b1101) | (second[3:0] == 4'b0010) | (second[3:0] == 4'b1010));

  always_comb begin
    case (third_tail)
      4'b1011, 4'b0100, 4'b1001, 4'b0101: begin
        sof = comma & (second == D21_5);
        eof = 1'b0;
      end
      4'b1010: begin
        sof = 1'b0;
        eof = 1'b0;
      end
      default: begin
        sof = 1'b0;
        eof = comma & second_eof;
      end
    endcase
  end

  // word selection
  logic [39:0] idle;
  logic [39:0] cut;
  logic        send_stored;
  logic        advance;
  logic        stop;
  logic        start;
  logic        restart_word;

  assign idle = line_rd ? IDLE_POSITIVE : IDLE_NEGATIVE;
  assign cut = in_frame ? (line_rd ? EOFA_POSITIVE : EOFA_NEGATIVE) : idle;

  // a running line stops on underrun, and also on a word whose stored
  // disparity differs from the line, so the line never shows an error
  // a stopped line passes stored words up to a fill word or SOF of its disparity, so only the rest
  // of a cut frame is lost, and waits there until 64 words from that word on are stored
  assign stop = running & ((fill < 8'd2) | ~rd_match);
  assign restart_word = (stored_fill | sof) & rd_match;
  assign start = ~running & (fill >= 8'(RESTART_MARK)) & restart_word;

  always_comb begin
    send_stored = 1'b0;
    advance = 1'b0;
    if (!far_ready) begin
      send_stored = 1'b0;
    end else if (running) begin
      send_stored = ~stop;
      advance = ~stop & ~(stored_fill & (fill < 8'(LOW_MARK)) & ~repeated);
    end else if (fill >= 8'd2) begin
      send_stored = start;
      advance = start | ~restart_word;
    end
  end

  logic [7:0]  pointer_next;
  logic [39:0] line_word;

  assign pointer_next = far_ready ? pointer + {7'd0, advance} : 8'd0;
  assign line_word = send_stored ? stored : cut;

  // the macro read data is registered, so the next pointer is read ahead
  assign rd_en = 1'b1;
  assign rd_addr = pointer_next[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 8'd0;
      running <= 1'b0;
      repeated <= 1'b0;
      in_frame <= 1'b0;
      line_rd <= 1'b0;
      tile_data <= IDLE_NEGATIVE;
    end else begin
      pointer <= pointer_next;
      running <= far_ready & (running ? ~stop : start);
      repeated <= running & send_stored & ~advance;
      in_frame <= send_stored & (~comma | sof | (in_frame & ~eof & ~stored_fill));
      line_rd <= line_rd ^ (^line_word);
      tile_data <= line_word;
    end
  end

  // gray pointer changes one cycle after the ready flag at a reset
  always_ff @(posedge clk) begin
    read_gray <= pointer ^ (pointer >> 1);
  end

endmodule
