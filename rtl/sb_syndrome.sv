module sb_syndrome (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [4:0]   in_client,
  input  logic [535:0] in_sb,
  output logic         out_valid,
  output logic [4:0]   out_client,
  output logic [519:0] out_sb,
  output logic [15:0]  out_syndrome
);

  localparam logic [15:0] POLY = 16'h941F;

  // superblock bits that set syndrome bit k
  // An error in bit p of the superblock adds x^p mod g(x) to the syndrome, for the
  // data and flag bits as for the received CRC bits.
  function automatic logic [535:0] syndrome_mask(input logic [3:0] k);
    logic [15:0]  remainder;
    logic [535:0] mask;
    remainder = 16'h0001;
    mask = '0;
    for (int p = 0; p < 536; p++) begin
      mask[p] = remainder[k];
      remainder = remainder[15] ? ({remainder[14:0], 1'b0} ^ POLY) : {remainder[14:0], 1'b0};
    end
    return mask;
  endfunction

  logic [15:0] syndrome;

  for (genvar k = 0; k < 16; k++) begin : g_syndrome
    localparam logic [535:0] MASK = syndrome_mask(4'(k));
    assign syndrome[k] = ^(in_sb & MASK);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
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
    out_client <= in_client;
    out_sb <= in_sb[535:16];
    out_syndrome <= syndrome;
  end

endmodule
