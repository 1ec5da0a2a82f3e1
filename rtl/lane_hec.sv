module lane_hec #(
  parameter logic [31:0] SCRAMBLE = 32'hB6AB31E0,
  parameter bit          CORRECT  = 1'b1
) (
  input  logic [31:0] header,
  output logic        ok,
  output logic        single,
  output logic [15:0] value
);

  function automatic logic [15:0] crc16(input logic [15:0] data);
    logic [15:0] crc;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[15] ^ data[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  logic [31:0] plain;
  logic [15:0] syndrome;
  logic [15:0] value_hit;
  logic [15:0] check_hit;

  assign plain = header ^ SCRAMBLE;
  assign syndrome = crc16(plain[31:16]) ^ plain[15:0];
  assign ok = syndrome == 16'h0000;

  // single-bit error patterns, value bits first, then check bits
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      value_hit[j] = CORRECT && (syndrome == crc16(16'h0001 << j));
      check_hit[j] = CORRECT && (syndrome == (16'h0001 << j));
    end
  end

  assign single = |value_hit || |check_hit;
  assign value = plain[31:16] ^ value_hit;

endmodule
