module lane_chain (
  input  logic [15:3]        ok,
  input  logic [15:3]        single,
  input  logic [15:3][15:0]  successor,
  input  logic [15:3][16:0]  exit_distance,

  // chain in sync from each candidate
  output logic [15:3][1:0]   sync_mode,
  output logic [15:3][16:0]  sync_distance,
  output logic [15:3][2:0]   sync_errors,
  output logic [15:3]        sync_lost,
  output logic [15:3][15:0]  sync_header,
  output logic [15:3][3:0]   sync_last,

  // hunt from byte 0
  output logic [1:0]         hunt_mode,
  output logic [16:0]        hunt_distance,
  output logic [2:0]         hunt_errors,
  output logic               hunt_lost,
  output logic [15:0]        hunt_header,
  output logic [3:0]         hunt_last
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  function automatic logic [15:0] window(input int c);
    return 16'((32'h0000000F << c) >> 3);
  endfunction

  // bytes from the start of candidate c to the end of the word
  function automatic logic [15:0] onward(input int c);
    return 16'((32'hFFFFFFFF << c) >> 3);
  endfunction

  // a next header that starts in the last three bytes of this word
  function automatic logic [15:0] straddle(input logic [16:0] distance);
    logic [15:0] bytes;
    bytes = (distance < 17'd3) ? 16'hFFFF << (17'd13 + distance) : 16'h0000;
    return bytes;
  endfunction

  logic [15:3]       good;
  logic [15:3][15:0] reach_one;
  logic [15:3][15:0] reach_two;
  logic [15:3][15:0] reach_four;

  // candidates reached in sync, by repeated squaring of the successor relation
  always_comb begin
    for (int c = 3; c < 16; c++) begin
      good[c] = ok[c] || single[c];
      reach_one[c] = (16'h0001 << c) | (good[c] ? successor[c] : 16'h0000);
    end
    for (int c = 3; c < 16; c++) begin
      reach_two[c] = '0;
      for (int j = 3; j < 16; j++) begin
        if (reach_one[c][j]) begin
          reach_two[c] = reach_two[c] | reach_one[j];
        end
      end
    end
    for (int c = 3; c < 16; c++) begin
      reach_four[c] = '0;
      for (int j = 3; j < 16; j++) begin
        if (reach_two[c][j]) begin
          reach_four[c] = reach_four[c] | reach_two[j];
        end
      end
    end
  end

  // outcome of each sync chain, taken at its last candidate
  always_comb begin
    for (int n = 3; n < 16; n++) begin
      logic [15:0] final_one;
      logic [3:0]  last;
      logic        failed;
      logic [16:0] distance;
      logic [2:0]  count;
      logic [15:0] header;
      for (int c = 0; c < 16; c++) begin
        final_one[c] = reach_four[n][c] && (reach_four[n] >> (c + 1)) == 16'h0000;
      end
      last = '0;
      failed = 1'b0;
      distance = '0;
      for (int c = 3; c < 16; c++) begin
        last = last | (final_one[c] ? 4'(c) : 4'd0);
        failed = failed | (final_one[c] && !good[c]);
        distance = distance | (final_one[c] ? exit_distance[c] : 17'd0);
      end
      count = {2'b00, failed};
      header = '0;
      for (int c = 3; c < 16; c++) begin
        if (reach_four[n][c] && single[c]) begin
          count = count + 3'd1;
        end
        if (reach_four[n][c] && good[c]) begin
          header = header | window(c);
        end
      end

      // the descrambler skips the bytes after a failed check
      if (failed) begin
        header = header | onward(32'(last));
      end else begin
        header = header | straddle(distance);
      end
      sync_mode[n] = failed ? HUNT : SYNC;
      sync_distance[n] = failed ? 17'd0 : distance;
      sync_errors[n] = count;
      sync_lost[n] = failed;
      sync_header[n] = header;
      sync_last[n] = last;
    end
  end

  // a header found in hunt at n, then the presync check at its successor
  logic [15:3][1:0]  found_mode;
  logic [15:3][16:0] found_distance;
  logic [15:3][2:0]  found_errors;
  logic [15:3]       found_lost;
  logic [15:3][15:0] found_header;
  logic [15:3][3:0]  found_last;

  always_comb begin
    for (int n = 3; n < 16; n++) begin
      logic pass;
      pass = 1'b0;
      if (|successor[n]) begin
        found_mode[n] = HUNT;
        found_distance[n] = '0;
        found_errors[n] = '0;
        found_lost[n] = 1'b0;
        found_header[n] = window(n);
        found_last[n] = '0;
        for (int m = 3; m < 16; m++) begin
          pass = successor[n][m] && ok[m];
          found_mode[n] = found_mode[n] | (pass ? sync_mode[m] : 2'd0);
          found_distance[n] = found_distance[n] | (pass ? sync_distance[m] : 17'd0);
          found_errors[n] = found_errors[n] | (pass ? sync_errors[m] : 3'd0);
          found_lost[n] = found_lost[n] | (pass && sync_lost[m]);
          found_last[n] = found_last[n] | (pass ? sync_last[m] : 4'd0);
          if (pass) begin
            found_header[n] = found_header[n] | sync_header[m];
          end else if (successor[n][m]) begin
            found_header[n] = found_header[n] | onward(m);
          end
        end
      end else begin
        found_mode[n] = PRESYNC;
        found_distance[n] = exit_distance[n];
        found_errors[n] = '0;
        found_lost[n] = 1'b0;
        found_header[n] = window(n) | straddle(exit_distance[n]);
        found_last[n] = 4'(n);
      end
    end
  end

  // the first correct header from byte 0 on
  logic [15:3] first;

  always_comb begin
    for (int n = 3; n < 16; n++) begin
      first[n] = ok[n] && (ok & ~(13'h1FFF << (n - 3))) == 13'h0000;
    end
    hunt_mode = HUNT;
    hunt_distance = '0;
    hunt_errors = '0;
    hunt_lost = 1'b0;
    hunt_header = (|ok) ? 16'h0000 : 16'hFFFF;
    hunt_last = '0;
    for (int n = 3; n < 16; n++) begin
      hunt_mode = hunt_mode | (first[n] ? found_mode[n] : 2'd0);
      hunt_distance = hunt_distance | (first[n] ? found_distance[n] : 17'd0);
      hunt_errors = hunt_errors | (first[n] ? found_errors[n] : 3'd0);
      hunt_lost = hunt_lost | (first[n] && found_lost[n]);
      hunt_header = hunt_header | (first[n] ? (found_header[n] | ~onward(n)) : 16'h0000);
      hunt_last = hunt_last | (first[n] ? found_last[n] : 4'd0);
    end
  end

endmodule
