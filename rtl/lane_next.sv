module lane_next #(
  parameter int INDEX = 0
) (
  input  logic [15:0] pli,
  output logic [15:0] successor,
  output logic [16:0] exit_distance
);

  // a header whose last byte is candidate INDEX is followed by the next one at INDEX + 4 + PLI
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (k >= INDEX + 4) begin
        successor[k] = pli == 16'(k - INDEX - 4);
      end else begin
        successor[k] = 1'b0;
      end
    end
  end

  assign exit_distance = {1'b0, pli} + 17'(INDEX) - 17'd12;

endmodule
