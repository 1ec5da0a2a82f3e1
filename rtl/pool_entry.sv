module pool_entry (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic [4:0]   load_client,
  input  logic [511:0] load_data,
  input  logic [7:0]   load_flags,
  input  logic         load_uncorrectable,
  input  logic [7:0]   load_current,
  input  logic [7:0]   load_rest,
  input  logic         advance,
  output logic [64:0]  block,
  output logic         block_last,
  output logic         uncorrectable,
  output logic [4:0]   client
);

  // block b is {flag, eight octets}, bit b of current and rest
  logic [7:0][64:0] blocks;
  logic [7:0]  current;
  logic [7:0]  rest;
  logic [7:0]  next_current;
  logic [7:0]  block_clk;
  logic        order_clk;

  assign next_current = rest & (~rest + 8'd1);

  // superblock store
  // each block holds for the superblock's whole stay in the pool, so its clock is gated by the load;
  // the client and flags load with the first block
  for (genvar b = 0; b < 8; b++) begin : g_block
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (block_clk[b])
    );

    // one register for each gate, because an array written on eight clocks reads as a memory
    logic [64:0] stored;

    always_ff @(posedge block_clk[b]) begin
      stored <= {load_flags[7-b], load_data[511-64*b -: 64]};
    end

    assign blocks[b] = stored;
  end

  always_ff @(posedge block_clk[0]) begin
    client <= load_client;
    uncorrectable <= load_uncorrectable;
  end

  // block order
  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (test_enable),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (load) begin
      current <= load_current;
      rest <= load_rest;
    end else if (advance) begin
      current <= next_current;
      rest <= rest & ~next_current;
    end
  end

  // present the current block
  always_comb begin
    block = '0;
    for (int b = 0; b < 8; b++) begin
      block = block | ({65{current[b]}} & blocks[b]);
    end
  end

  assign block_last = ~|rest;

endmodule
