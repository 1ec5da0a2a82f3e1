module lane_context (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [23:0]  fresh_set,

  // read at the RD stage
  input  logic         read_valid,
  input  logic [4:0]   read_client,
  input  logic [23:0]  read_match,
  input  logic [23:0]  read_taken,
  input  logic [4:1]   read_near,
  input  logic [23:0]  read_tail,
  output logic         read_fresh,

  // context selection at the CX stage
  input  logic [67:0]  near_one_frame,
  input  logic [67:0]  near_two_frame,
  output logic [639:0] context_word,
  output logic [23:0]  context_tail,

  // new context word from the SB stage
  input  logic         write_valid,
  input  logic [4:0]   write_client,
  input  logic [639:0] write_word,
  input  logic         write_check,
  input  logic [31:0]  write_type,
  input  logic [7:0]   write_upi,
  output logic         bank_valid,
  output logic [4:0]   bank_client,
  output logic [639:0] bank_word
);

  localparam int FRAME_LSB = 572;

  // hunt, entry offset 0, payload header complete, empty superblock, frame discarded
  localparam logic [639:0] INITIAL = {14'd0, 1'b1, 4'd0, 4'h1, 16'h0001, 7'd0, 3'd4, 17'd0, 2'd0, 1'b1, 43'd0, 528'd0};

  // fresh flags
  logic [23:0] fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (read_taken[c]) begin
          fresh[c] <= 1'b0;
        end else if (fresh_set[c]) begin
          fresh[c] <= 1'b1;
        end
      end
    end
  end

  // a slot read in the cycle of the pulse was accepted on the new provisioning, so it takes the
  // initial context and clears the flag
  assign read_fresh = |(read_match & (fresh | fresh_set));

  // tail stores
  // the last three bytes of each client's latest accepted word are kept in flops and read at RD, so
  // that the straddling headers at CX start from a register and not from the macros; a fresh client
  // reads 0, the tail of the initial context
  logic [23:0][23:0] tail;

  for (genvar c = 0; c < 24; c++) begin : g_tail
    logic tail_clk;
    logic [23:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_taken[c]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      stored <= read_tail;
    end

    assign tail[c] = stored;
  end

  logic [23:0] tail_read;

  always_comb begin
    tail_read = '0;
    for (int c = 0; c < 24; c++) begin
      tail_read = tail_read | ((read_match[c] && !fresh[c] && !fresh_set[c]) ? tail[c] : 24'd0);
    end
  end

  always_ff @(posedge clk) begin
    context_tail <= tail_read;
  end

  // write-back bank and the word written at the last edge
  localparam int DISCARD_BIT = 571;

  logic [639:0] bank_stored;
  logic         bank_check;
  logic [31:0]  bank_type;
  logic [7:0]   bank_upi;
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
    bank_stored <= write_word;
    bank_check <= write_check;
    bank_type <= write_type;
    bank_upi <= write_upi;
    last_word <= bank_word;
  end

  // payload header check
  // it runs one cycle after the descrambler, from the bytes registered beside the bank, and a failure
  // is added to the discard flag that every reader of the bank sees; the tHEC is checked only, never
  // corrected, and only client data frames pass (PTI 000, EXI 0000, expected UPI)
  logic type_hec_ok;
  logic type_bad;

  /* verilator lint_off PINCONNECTEMPTY */
  lane_hec #(
    .SCRAMBLE (32'h00000000),
    .CORRECT  (1'b0)
  ) u_type_hec (
    .header (bank_type),
    .ok     (type_hec_ok),
    .single (),
    .value  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign type_bad = !type_hec_ok || bank_type[31:29] != 3'b000 || bank_type[27:24] != 4'h0 || bank_type[23:16] != bank_upi;

  always_comb begin
    bank_word = bank_stored;
    bank_word[DISCARD_BIT] = bank_stored[DISCARD_BIT] || (bank_check && type_bad);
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

  // source selects
  // they are decoded at RD and registered in one copy for each macro and two for the frame part, so
  // that the macro read data passes a single and-or on its way to the context register
  localparam int FAR_COPIES = 9;
  localparam int FRAME_COPIES = 2;
  localparam int FRAME_BITS = 68;

  logic [3:0] far_select;
  logic [5:0] frame_select;
  logic [FAR_COPIES-1:0][3:0]   far_pick;
  logic [FRAME_COPIES-1:0][5:0] frame_pick;

  // nearest source wins; a fresh context hides every bypass
  always_comb begin
    far_select[0] = read_fresh;
    far_select[1] = !read_fresh && read_near[3];
    far_select[2] = !read_fresh && !read_near[3] && read_near[4];
    far_select[3] = !read_fresh && !read_near[3] && !read_near[4];
    frame_select[0] = !read_fresh && read_near[1];
    frame_select[1] = !read_fresh && !read_near[1] && read_near[2];
    for (int k = 0; k < 4; k++) begin
      frame_select[2 + k] = far_select[k] && !frame_select[0] && !frame_select[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < FAR_COPIES; m++) begin
      far_pick[m] <= far_select;
    end
    for (int k = 0; k < FRAME_COPIES; k++) begin
      frame_pick[k] <= frame_select;
    end
  end

  always_comb begin
    for (int b = 0; b < FRAME_LSB; b++) begin
      logic [3:0] pick;
      pick = far_pick[b / 64];
      context_word[b] = (pick[0] && INITIAL[b]) || (pick[1] && bank_word[b]) || (pick[2] && last_word[b]) || (pick[3] && macro_word[b]);
    end
    for (int b = 0; b < FRAME_BITS; b++) begin
      logic [5:0] pick;
      pick = frame_pick[b / (FRAME_BITS / FRAME_COPIES)];
      context_word[FRAME_LSB + b] = (pick[0] && near_one_frame[b]) || (pick[1] && near_two_frame[b]) || (pick[2] && INITIAL[FRAME_LSB + b]) ||
                                    (pick[3] && bank_word[FRAME_LSB + b]) || (pick[4] && last_word[FRAME_LSB + b]) || (pick[5] && macro_word[FRAME_LSB + b]);
    end
  end

endmodule
