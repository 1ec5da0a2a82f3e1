module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // the kit has no scan flop with an asynchronous clear, so the reset is
  // sampled like any other asynchronous input and used synchronously
  sync_cell #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
