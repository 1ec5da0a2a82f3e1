module decode_65b (
  input  logic        block_flag,
  input  logic [63:0] block_data,
  input  logic        uncorrectable,
  output logic [71:0] chars,
  output logic [7:0]  char_valid
);

  localparam logic [7:0] K30_7 = 8'hFE;
  localparam logic [3:0] CODE_PAD = 4'd13;

  // 8b value of a control code
  // Codes 12 (10B_ERR), 14 and 15 all leave as K30.7, the error character.
  function automatic logic [7:0] control_byte(input logic [3:0] code);
    logic [7:0] value;
    if (!code[3]) begin
      value = {code[2:0], 5'd28};
    end else begin
      case (code[2:0])
        3'd0:    value = 8'hF7;
        3'd1:    value = 8'hFB;
        3'd2:    value = 8'hFD;
        default: value = K30_7;
      endcase
    end
    return value;
  endfunction

  logic [7:0][7:0] octet;
  logic [7:0]      control_octet;
  logic [8:0]      control_count;

  for (genvar j = 0; j < 8; j++) begin : g_octet
    assign octet[j] = block_data[63-8*j -: 8];
  end

  // leading control octets, each but the last with bit 7 set
  assign control_octet[0] = 1'b1;

  for (genvar j = 1; j < 8; j++) begin : g_chain
    assign control_octet[j] = control_octet[j-1] & octet[j-1][7];
  end

  // number of control octets, one-hot (bit n for n octets)
  assign control_count[0] = 1'b0;
  assign control_count[8] = control_octet[7];

  for (genvar n = 1; n < 8; n++) begin : g_count
    assign control_count[n] = control_octet[n-1] & ~control_octet[n];
  end

  // data octets moved to the front
  logic [7:0][7:0] data_octet;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_octet[k] = '0;
      for (int n = 1; n + k < 8; n++) begin
        data_octet[k] = data_octet[k] | ({8{control_count[n]}} & octet[n+k]);
      end
    end
  end

  // characters by position
  // The control octets come in order of position, so the controls placed ahead of a
  // position form a run from octet 0 and their count is found without an adder.
  logic [7:0][8:0] character;
  logic [7:0]      valid;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] hit;
      logic [8:0] ahead;
      logic [3:0] code;
      logic [7:0] data_byte;

      for (int j = 0; j < 8; j++) begin
        hit[j] = control_octet[j] & (octet[j][6:4] == 3'(p));
        ahead[j] = control_octet[j] & (octet[j][6:4] < 3'(p));
      end
      ahead[8] = 1'b0;

      code = '0;
      for (int j = 0; j < 8; j++) begin
        code = code | ({4{hit[j]}} & octet[j][3:0]);
      end

      data_byte = {8{~ahead[0]}} & data_octet[p];
      for (int m = 1; m <= p; m++) begin
        data_byte = data_byte | ({8{ahead[m-1] & ~ahead[m]}} & data_octet[p-m]);
      end

      if (uncorrectable) begin
        character[p] = {1'b1, K30_7};
        valid[p] = 1'b1;
      end else if (!block_flag) begin
        character[p] = {1'b0, octet[p]};
        valid[p] = 1'b1;
      end else if (|hit) begin
        character[p] = {1'b1, control_byte(code)};
        valid[p] = (code != CODE_PAD);
      end else begin
        character[p] = {1'b0, data_byte};
        valid[p] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_out
    assign chars[71-9*p -: 9] = character[p];
    assign char_valid[7-p] = valid[p];
  end

endmodule
