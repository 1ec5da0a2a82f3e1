module egress_packer #(
  parameter int CLIENT_ID = 0,
  parameter int CHANNELS_TOTAL = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic                        enable,
  input  logic                        discard,
  input  logic [CHANNELS_TOTAL-1:0]   ch_valid,
  input  logic [CHANNELS_TOTAL*5-1:0] ch_client,
  input  logic [CHANNELS_TOTAL*36-1:0] ch_chars,
  input  logic [CHANNELS_TOTAL*4-1:0] ch_char_valid,
  input  logic [CHANNELS_TOTAL-1:0]   ch_last,
  input  logic                        far_ready,
  input  logic                        full,
  input  logic                        above_high,
  output logic                        write,
  output logic                        complete,
  output logic                        fill_word,
  output logic [35:0]                 word,
  output logic                        drop
);

  localparam logic [8:0] K28_5 = 9'h1BC;
  localparam logic [8:0] D21_4 = 9'h095;
  localparam logic [8:0] D21_5 = 9'h0B5;
  localparam logic [8:0] D20_4 = 9'h094;
  localparam logic [8:0] D31_4 = 9'h09F;

  // channel select
  logic [CHANNELS_TOTAL-1:0] hit;
  logic [35:0]               select_chars;
  logic [3:0]                select_valid;
  logic                      select_last;

  always_comb begin
    select_chars = '0;
    select_valid = '0;
    select_last = 1'b0;
    for (int i = 0; i < CHANNELS_TOTAL; i++) begin
      hit[i] = ch_valid[i] & (ch_client[5*i +: 5] == 5'(CLIENT_ID));
      select_chars = select_chars | ({36{hit[i]}} & ch_chars[36*i +: 36]);
      select_valid = select_valid | ({4{hit[i]}} & ch_char_valid[4*i +: 4]);
      select_last = select_last | (hit[i] & ch_last[i]);
    end
  end

  // compaction of valid characters, first character at index 0
  logic [8:0] raw [4];
  logic [3:0] raw_valid;
  logic [3:0] raw_comma;
  logic [1:0] prior [4];
  logic [8:0] packed_char [4];
  logic [3:0] packed_comma;
  logic [2:0] packed_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      raw[i] = select_chars[35-9*i -: 9];
      raw_valid[i] = select_valid[3-i];
      raw_comma[i] = raw_valid[i] & (raw[i] == K28_5);
    end
    prior[0] = 2'd0;
    prior[1] = {1'b0, raw_valid[0]};
    prior[2] = prior[1] + {1'b0, raw_valid[1]};
    prior[3] = prior[2] + {1'b0, raw_valid[2]};
    for (int j = 0; j < 4; j++) begin
      packed_char[j] = '0;
      packed_comma[j] = 1'b0;
      for (int i = j; i < 4; i++) begin
        if (raw_valid[i] && prior[i] == 2'(j)) begin
          packed_char[j] = packed_char[j] | raw[i];
          packed_comma[j] = packed_comma[j] | raw_comma[i];
        end
      end
    end
    packed_count = {1'b0, prior[3]} + {2'b0, raw_valid[3]};
  end

  // group register
  logic       group_valid;
  logic       group_last;
  logic [8:0] group [4];
  logic [3:0] group_comma;
  logic [2:0] group_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= (|hit) & enable & ~discard;
    end
  end

  always_ff @(posedge clk) begin
    group_last <= select_last;
    group <= packed_char;
    group_comma <= packed_comma;
    group_count <= packed_count;
  end

  // carried characters of the word in progress
  logic [8:0] carry [3];
  logic [1:0] carry_count;
  logic       skip;
  logic       in_superblock;
  logic       fill_kept;

  // carried characters followed by the group
  logic [8:0] joined [7];
  logic [8:0] shifted [4];
  logic [1:0] last_comma;
  logic       any_comma;
  logic       early_comma;
  logic       realign;
  logic [2:0] total;
  logic [2:0] remain;
  logic       full_joined;
  logic       full_shifted;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      joined[j] = '0;
      for (int m = 0; m < 4; m++) begin
        if (carry_count == 2'(m)) begin
          if (j < m) begin
            joined[j] = carry[j < 3 ? j : 0];
          end else if (j - m < 4) begin
            joined[j] = group[j - m < 4 ? j - m : 0];
          end
        end
      end
    end

    any_comma = |group_comma;
    last_comma = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (group_comma[i]) begin
        last_comma = 2'(i);
      end
    end

    for (int j = 0; j < 4; j++) begin
      shifted[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (last_comma == 2'(i) && j + i < 4) begin
          shifted[j] = group[j + i < 4 ? j + i : 0];
        end
      end
    end

    // a comma inside the first word of the joined stream cuts that word short
    early_comma = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (group_comma[i] && 32'(carry_count) + i >= 1 && 32'(carry_count) + i <= 3) begin
        early_comma = 1'b1;
      end
    end

    // every comma starts a word, and a partial word ahead of it is dropped
    realign = any_comma & ((carry_count != 2'd0) | (last_comma != 2'd0));
    total = {1'b0, carry_count} + group_count;
    remain = group_count - {1'b0, last_comma};
    full_joined = realign ? ~early_comma : total[2];
    full_shifted = realign & (remain == 3'd4);
  end

  // word to write
  logic use_shifted;
  logic accept;
  logic request;
  logic delete;
  logic is_idle;
  logic is_arb;

  assign use_shifted = realign & early_comma;
  assign complete = full_joined | full_shifted;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word[35-9*j -: 9] = use_shifted ? shifted[j] : joined[j];
    end
  end

  assign is_idle = (word[35:27] == K28_5) & (word[26:18] == D21_4)
                 & (word[17:9] == D21_5) & (word[8:0] == D21_5);
  assign is_arb = (word[35:27] == K28_5) & (word[26:18] == D20_4)
                & (word[17:9] == D31_4) & (word[8:0] == D31_4);
  assign fill_word = complete & (is_idle | is_arb);

  // one fill word of each pair may go while the fill is above the high mark
  assign accept = group_valid & enable & far_ready & ~skip & ~discard;
  assign request = accept & (group_count != 3'd0);
  assign delete = request & fill_word & above_high & fill_kept;
  assign drop = request & full & ~delete;
  assign write = request & ~drop & ~delete;

  // next carry
  logic [8:0] carry_next [3];
  logic [1:0] carry_count_next;

  always_comb begin
    if (realign) begin
      carry_count_next = full_shifted ? 2'd0 : remain[1:0];
      for (int j = 0; j < 3; j++) begin
        carry_next[j] = shifted[j];
      end
    end else if (total[2]) begin
      carry_count_next = total[1:0];
      for (int j = 0; j < 3; j++) begin
        carry_next[j] = joined[j + 4];
      end
    end else begin
      carry_count_next = total[1:0];
      for (int j = 0; j < 3; j++) begin
        carry_next[j] = joined[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable || !far_ready || discard || drop) begin
      carry_count <= 2'd0;
    end else if (accept) begin
      carry_count <= carry_count_next;
    end
  end

  logic carry_clk;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= carry_next;
  end

  // superblock state: inside one, or skipping its rest
  always_ff @(posedge clk) begin
    if (rst || !enable || discard) begin
      skip <= 1'b0;
      in_superblock <= 1'b0;
    end else if (group_valid) begin
      skip <= (skip | ~far_ready | drop) & ~group_last;
      in_superblock <= ~group_last;
    end else begin
      skip <= skip | (~far_ready & in_superblock);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_kept <= 1'b0;
    end else if (request && complete) begin
      fill_kept <= fill_word & ~delete & ~drop;
    end
  end

endmodule
