module sb_correct (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [4:0]   in_client,
  input  logic [519:0] in_sb,
  input  logic [15:0]  in_syndrome,
  output logic         sb_valid,
  output logic [4:0]   sb_client,
  output logic [511:0] sb_data,
  output logic [7:0]   sb_flags,
  output logic         sb_uncorrectable,
  output logic         sb_corrected
);

  localparam logic [15:0] POLY = 16'h941F;
  localparam int SB_BITS = 536;
  localparam int CRC_BITS = 16;
  localparam int SPAN = 43;
  localparam int PAIRS = SB_BITS - SPAN;

  // syndrome of a single error at each superblock bit, x^p mod g(x)
  function automatic logic [SB_BITS-1:0][15:0] single_table();
    logic [15:0]               remainder;
    logic [SB_BITS-1:0][15:0]  table_out;
    remainder = 16'h0001;
    for (int p = 0; p < SB_BITS; p++) begin
      table_out[p] = remainder;
      remainder = remainder[15] ? ({remainder[14:0], 1'b0} ^ POLY) : {remainder[14:0], 1'b0};
    end
    return table_out;
  endfunction

  localparam logic [SB_BITS-1:0][15:0] SINGLE = single_table();

  // syndrome predecode
  // Each nibble becomes 16 one-hot lines, so that every one of the 1029 matches
  // below is an AND of four lines and the syndrome bits are not loaded by them.
  logic [15:0] nibble0;
  logic [15:0] nibble1;
  logic [15:0] nibble2;
  logic [15:0] nibble3;

  for (genvar v = 0; v < 16; v++) begin : g_predecode
    assign nibble0[v] = (in_syndrome[3:0] == 4'(v));
    assign nibble1[v] = (in_syndrome[7:4] == 4'(v));
    assign nibble2[v] = (in_syndrome[11:8] == 4'(v));
    assign nibble3[v] = (in_syndrome[15:12] == 4'(v));
  end

  // single errors, bit p of the superblock
  logic [SB_BITS-1:0] single_hit;

  for (genvar p = 0; p < SB_BITS; p++) begin : g_single
    localparam logic [15:0] CODE = SINGLE[p];
    assign single_hit[p] = nibble0[CODE[3:0]] & nibble1[CODE[7:4]] & nibble2[CODE[11:8]] & nibble3[CODE[15:12]];
  end

  // descrambler pairs, bits q + 43 and q of the superblock
  logic [PAIRS-1:0] pair_hit;

  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    localparam logic [15:0] CODE = SINGLE[q + SPAN] ^ SINGLE[q];
    assign pair_hit[q] = nibble0[CODE[3:0]] & nibble1[CODE[7:4]] & nibble2[CODE[11:8]] & nibble3[CODE[15:12]];
  end

  // flips of the data and flag bits
  logic [SB_BITS-1:CRC_BITS] flip;

  for (genvar p = CRC_BITS; p < SB_BITS; p++) begin : g_flip
    if (p < SPAN) begin : g_low
      assign flip[p] = single_hit[p] | pair_hit[p];
    end else if (p < PAIRS) begin : g_middle
      assign flip[p] = single_hit[p] | pair_hit[p] | pair_hit[p - SPAN];
    end else begin : g_high
      assign flip[p] = single_hit[p] | pair_hit[p - SPAN];
    end
  end

  logic matched;
  logic [519:0] corrected;

  assign matched = (|single_hit) | (|pair_hit);
  assign corrected = in_sb ^ flip;

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_valid <= 1'b0;
      sb_uncorrectable <= 1'b0;
      sb_corrected <= 1'b0;
    end else begin
      sb_valid <= in_valid;
      sb_uncorrectable <= in_valid & (|in_syndrome) & ~matched;
      sb_corrected <= in_valid & matched;
    end
  end

  // held between superblocks
  logic out_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    sb_client <= in_client;
    sb_data <= corrected[519:8];
    sb_flags <= corrected[7:0];
  end

endmodule
