module reg_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,
  input  logic [INCREMENT_BITS-1:0] increment,
  input  logic                      clear,
  input  logic [15:0]               clear_base,
  output logic [15:0]               count
);

  logic [15:0] base;
  logic [16:0] total;
  logic        count_clk;

  // on a clear the count restarts from the events kept since the read
  assign base  = clear ? clear_base : count;
  assign total = {1'b0, base} + 17'(increment);

  // a counter holds between events, so its clock runs only for an event, a clear or the reset
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | clear | (|increment)),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= 16'h0000;
    end else if (total[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= total[15:0];
    end
  end

endmodule
