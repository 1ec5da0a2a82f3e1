module lane_assemble (
  input  logic [127:0]      data,
  input  logic [527:0]      partial,
  input  logic [42:0]       state,
  input  logic              discard,
  input  logic [2:0]        phase,

  input  logic [15:0]       header,
  input  logic              continuing,
  input  logic [15:0]       continue_data,
  input  logic              continue_check,
  input  logic              complete,
  input  logic [66:0]       keep,
  input  logic [66:0]       rotate,
  input  logic              open,
  input  logic              open_accept,
  input  logic              open_check,
  input  logic [15:0]       open_shift,
  input  logic [4:0]        payload_before,
  input  logic [4:0]        payload_total,
  input  logic [15:0][3:0]  rank,

  output logic [527:0]      next_partial,
  output logic [42:0]       next_state,
  output logic              next_discard,
  output logic              check,
  output logic [31:0]       check_type,
  output logic              done,
  output logic [535:0]      done_block
);

  logic [7:0] raw [16];
  logic [7:0] stored [66];
  logic [7:0] history [6];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      raw[k] = data[127 - 8 * k -: 8];
    end
    for (int j = 0; j < 66; j++) begin
      stored[j] = partial[527 - 8 * j -: 8];
    end
    history[0] = {5'b00000, state[42:40]};
    for (int i = 1; i < 6; i++) begin
      history[i] = state[47 - 8 * i -: 8];
    end
  end

  // payload bytes packed without the core headers
  logic [7:0] packed_bytes [16];
  logic [7:0] stream [22];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      packed_bytes[j] = '0;
      for (int k = 0; k < 16; k++) begin
        if (!header[k] && rank[k] == 4'(j)) begin
          packed_bytes[j] = packed_bytes[j] | raw[k];
        end
      end
    end
    for (int i = 0; i < 6; i++) begin
      stream[i] = history[i];
    end
    for (int j = 0; j < 16; j++) begin
      stream[6 + j] = packed_bytes[j];
    end
  end

  // descrambler history at the end of the word and at the open frame
  logic [7:0] end_history [6];
  logic [7:0] open_start [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      end_history[i] = '0;
      open_start[i] = '0;
      for (int n = 0; n < 17; n++) begin
        if (payload_total == 5'(n)) begin
          end_history[i] = end_history[i] | stream[n + i];
        end
        if (payload_before == 5'(n)) begin
          open_start[i] = open_start[i] | stream[n + i];
        end
      end
    end
  end

  assign next_state = {end_history[0][2:0], end_history[1], end_history[2], end_history[3], end_history[4], end_history[5]};

  // x^43 + 1: each bit is taken with the bit 43 places earlier in the payload stream
  logic [7:0] continue_plain [16];
  logic [7:0] open_raw [16];
  logic [7:0] open_plain [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [2:0] sixth;
      logic [4:0] fifth;
      sixth = (k < 6) ? history[k][2:0] : raw[k - 6][2:0];
      fifth = (k < 5) ? history[k + 1][7:3] : raw[k - 5][7:3];
      continue_plain[k] = raw[k] ^ {sixth, fifth};
    end
    for (int i = 0; i < 16; i++) begin
      open_raw[i] = '0;
      for (int s = 0; s < 16; s++) begin
        if (open_shift[s] && s + i < 16) begin
          open_raw[i] = open_raw[i] | raw[s + i];
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      logic [2:0] sixth;
      logic [4:0] fifth;
      sixth = (i < 6) ? open_start[i][2:0] : open_raw[i - 6][2:0];
      fifth = (i < 5) ? open_start[i + 1][7:3] : open_raw[i - 5][7:3];
      open_plain[i] = open_raw[i] ^ {sixth, fifth};
    end
  end

  // payload header bytes, checked beside the write-back bank
  logic [31:0] continue_type;
  logic [31:0] open_type;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < phase) begin
        continue_type[31 - 8 * i -: 8] = stored[i];
      end else begin
        continue_type[31 - 8 * i -: 8] = continue_plain[4'(3'(i) - phase)];
      end
      open_type[31 - 8 * i -: 8] = open_plain[i];
    end
  end

  // superblock placement at the fill
  logic [7:0] ring [67];

  always_comb begin
    for (int j = 0; j < 67; j++) begin
      ring[j] = '0;
      for (int k = 0; k < 16; k++) begin
        if (continue_data[k] && rotate[(j - k + 67) % 67]) begin
          ring[j] = ring[j] | continue_plain[k];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 67; j++) begin
      if (keep[j] && j < 66) begin
        done_block[535 - 8 * j -: 8] = stored[j % 66];
      end else begin
        done_block[535 - 8 * j -: 8] = ring[j];
      end
    end
    for (int j = 0; j < 66; j++) begin
      if (open) begin
        if (open_check) begin
          next_partial[527 - 8 * j -: 8] = (j < 12) ? open_plain[(j + 4) % 16] : 8'h00;
        end else begin
          next_partial[527 - 8 * j -: 8] = (j < 16) ? open_plain[j % 16] : 8'h00;
        end
      end else if (keep[j] && !complete) begin
        next_partial[527 - 8 * j -: 8] = stored[j];
      end else begin
        next_partial[527 - 8 * j -: 8] = ring[j];
      end
    end
  end

  // a failed payload header check is added to the discard flag beside the bank
  always_comb begin
    if (open) begin
      next_discard = !open_accept;
      check = open_check;
      check_type = open_type;
    end else if (continuing) begin
      next_discard = discard;
      check = continue_check;
      check_type = continue_type;
    end else begin
      next_discard = 1'b1;
      check = 1'b0;
      check_type = continue_type;
    end
  end

  assign done = complete && !discard;

endmodule
