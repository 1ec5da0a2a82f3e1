module reg_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [INCREMENT_BITS-1:0] increment,
  input  logic                      clear,
  input  logic [15:0]               clear_base,
  output logic [15:0]               count
);

  logic [15:0] base;
  logic [16:0] total;

  // on a clear the count restarts from the events kept since the read
  assign base  = clear ? clear_base : count;
  assign total = {1'b0, base} + 17'(increment);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 16'h0000;
    end else if (total[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= total[15:0];
    end
  end

endmodule
