module lane_hunt (
  input  logic [127:0]       data,
  output logic [15:3]        ok,
  output logic [15:3]        single,
  output logic [15:3][15:0]  successor,
  output logic [15:3][16:0]  exit_distance
);

  // candidate c is the core header whose last byte is byte c of the word
  for (genvar c = 3; c < 16; c++) begin : g_candidate
    logic [15:0] pli;

    lane_hec u_hec (
      .header (data[127 - 8 * (c - 3) -: 32]),
      .ok     (ok[c]),
      .single (single[c]),
      .value  (pli)
    );

    lane_next #(
      .INDEX (c)
    ) u_next (
      .pli           (pli),
      .successor     (successor[c]),
      .exit_distance (exit_distance[c])
    );
  end

endmodule
