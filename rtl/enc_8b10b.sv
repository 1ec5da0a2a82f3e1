module enc_8b10b (
  input  logic [8:0] char_in,
  input  logic       rd_in,
  output logic [9:0] code,
  output logic       rd_out
);

  logic       control;
  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic [5:0] six_negative;
  logic [3:0] four_negative;
  logic       six_unbalanced;
  logic       four_unbalanced;
  logic       six_flip;
  logic       four_flip;
  logic       rd_middle;
  logic       alternate;

  assign control = char_in[8];
  assign high = char_in[7:5];
  assign low = char_in[4:0];
  assign k28 = control & (low == 5'd28);

  // 5b/6b code at negative disparity
  always_comb begin
    case (low)
      5'd0:    six_negative = 6'b100111;
      5'd1:    six_negative = 6'b011101;
      5'd2:    six_negative = 6'b101101;
      5'd3:    six_negative = 6'b110001;
      5'd4:    six_negative = 6'b110101;
      5'd5:    six_negative = 6'b101001;
      5'd6:    six_negative = 6'b011001;
      5'd7:    six_negative = 6'b111000;
      5'd8:    six_negative = 6'b111001;
      5'd9:    six_negative = 6'b100101;
      5'd10:   six_negative = 6'b010101;
      5'd11:   six_negative = 6'b110100;
      5'd12:   six_negative = 6'b001101;
      5'd13:   six_negative = 6'b101100;
      5'd14:   six_negative = 6'b011100;
      5'd15:   six_negative = 6'b010111;
      5'd16:   six_negative = 6'b011011;
      5'd17:   six_negative = 6'b100011;
      5'd18:   six_negative = 6'b010011;
      5'd19:   six_negative = 6'b110010;
      5'd20:   six_negative = 6'b001011;
      5'd21:   six_negative = 6'b101010;
      5'd22:   six_negative = 6'b011010;
      5'd23:   six_negative = 6'b111010;
      5'd24:   six_negative = 6'b110011;
      5'd25:   six_negative = 6'b100110;
      5'd26:   six_negative = 6'b010110;
      5'd27:   six_negative = 6'b110110;
      5'd28:   six_negative = k28 ? 6'b001111 : 6'b001110;
      5'd29:   six_negative = 6'b101110;
      5'd30:   six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  always_comb begin
    case (low)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
      5'd28:   six_unbalanced = k28;
      default: six_unbalanced = 1'b0;
    endcase
  end

  // D.07 is balanced but still has two forms
  assign six_flip = rd_in & (six_unbalanced | (~control & (low == 5'd7)));
  assign rd_middle = rd_in ^ six_unbalanced;

  // 3b/4b code at negative disparity
  assign alternate = control
                   | (~rd_middle & ((low == 5'd17) | (low == 5'd18) | (low == 5'd20)))
                   | (rd_middle & ((low == 5'd11) | (low == 5'd13) | (low == 5'd14)));

  always_comb begin
    case (high)
      3'd0:    four_negative = 4'b1011;
      3'd1:    four_negative = control ? 4'b0110 : 4'b1001;
      3'd2:    four_negative = control ? 4'b1010 : 4'b0101;
      3'd3:    four_negative = 4'b1100;
      3'd4:    four_negative = 4'b1101;
      3'd5:    four_negative = control ? 4'b0101 : 4'b1010;
      3'd6:    four_negative = control ? 4'b1001 : 4'b0110;
      default: four_negative = alternate ? 4'b0111 : 4'b1110;
    endcase
  end

  assign four_unbalanced = (high == 3'd0) | (high == 3'd4) | (high == 3'd7);

  // control codes and D.x.3 have a second form even where balanced
  assign four_flip = rd_middle & (control | four_unbalanced | (high == 3'd3));

  assign code = {six_negative ^ {6{six_flip}}, four_negative ^ {4{four_flip}}};
  assign rd_out = rd_middle ^ four_unbalanced;

endmodule
