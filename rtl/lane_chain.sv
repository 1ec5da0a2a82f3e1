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

  // per candidate: a chain goes on from a good header with a successor in the word
  logic [15:3]       good;
  logic [15:3]       more;
  logic [15:3][15:0] end_bytes;

  always_comb begin
    for (int c = 3; c < 16; c++) begin
      good[c] = ok[c] || single[c];
      more[c] = good[c] && |successor[c];
      end_bytes[c] = good[c] ? straddle(exit_distance[c]) : onward(c);
    end
  end

  // end of the chain and the candidates on it, by pointer doubling; successors lie at least
  // four bytes on, so three hops reach the end of any chain in the word
  logic [15:3][15:0] end_one;
  logic [15:3][15:0] end_two;
  logic [15:3][15:0] end_four;
  logic [15:3][15:0] path_one;
  logic [15:3][15:0] path_two;
  logic [15:3][15:0] path_four;

  always_comb begin
    for (int c = 3; c < 16; c++) begin
      end_one[c] = more[c] ? successor[c] : 16'h0001 << c;
      path_one[c] = (16'h0001 << c) | (more[c] ? successor[c] : 16'h0000);
    end
    for (int c = 3; c < 16; c++) begin
      end_two[c] = '0;
      path_two[c] = path_one[c];
      for (int j = 3; j < 16; j++) begin
        if (end_one[c][j]) begin
          end_two[c] = end_two[c] | end_one[j];
          path_two[c] = path_two[c] | path_one[j];
        end
      end
    end
    for (int c = 3; c < 16; c++) begin
      end_four[c] = '0;
      path_four[c] = path_two[c];
      for (int j = 3; j < 16; j++) begin
        if (end_two[c][j]) begin
          end_four[c] = end_four[c] | end_two[j];
          path_four[c] = path_four[c] | path_two[j];
        end
      end
    end
  end

  // outcome of each sync chain, taken at its last candidate
  // every candidate on the chain that was not correct as received (corrected, or the failed last one)
  // counts one error; the candidates of a chain lie at least four bytes apart, so each group of four
  // holds at most one of them and the count adds four group flags
  always_comb begin
    for (int n = 3; n < 16; n++) begin
      logic [3:0]  last;
      logic        failed;
      logic [16:0] distance;
      logic [15:0] header;
      logic [3:0]  group_error;
      last = '0;
      failed = 1'b0;
      distance = '0;
      header = '0;
      group_error = '0;
      for (int c = 3; c < 16; c++) begin
        last = last | (end_four[n][c] ? 4'(c) : 4'd0);
        failed = failed | (end_four[n][c] && !good[c]);
        distance = distance | ((end_four[n][c] && good[c]) ? exit_distance[c] : 17'd0);
        header = header | (end_four[n][c] ? end_bytes[c] : 16'h0000);
        header = header | ((path_four[n][c] && good[c]) ? window(c) : 16'h0000);
        group_error[(c - 3) / 4] = group_error[(c - 3) / 4] | (path_four[n][c] && !ok[c]);
      end
      sync_mode[n] = failed ? HUNT : SYNC;
      sync_distance[n] = distance;
      sync_errors[n] = 3'(group_error[0]) + 3'(group_error[1]) + 3'(group_error[2]) + 3'(group_error[3]);
      sync_lost[n] = failed;
      sync_header[n] = header;
      sync_last[n] = last;
    end
  end

  // hunt: the first correct header from byte 0 on, then the presync check at its successor
  logic [15:3] first;
  logic [15:0] target;
  logic [15:0] pass;
  logic        found;
  logic        checked;
  logic        passed;
  logic [16:0] first_distance;
  logic [15:0] first_bytes;
  logic [3:0]  first_last;
  logic [15:0] target_bytes;

  always_comb begin
    target = '0;
    first_distance = '0;
    first_bytes = '0;
    first_last = '0;
    for (int n = 3; n < 16; n++) begin
      first[n] = ok[n] && (ok & ~(13'h1FFF << (n - 3))) == 13'h0000;
      target = target | (first[n] ? successor[n] : 16'h0000);
      first_distance = first_distance | (first[n] ? exit_distance[n] : 17'd0);
      first_bytes = first_bytes | (first[n] ? 16'((32'h00000001 << (n + 1)) - 32'h00000001) : 16'h0000);
      first_last = first_last | (first[n] ? 4'(n) : 4'd0);
    end
    found = |ok;
    checked = |target;
    target_bytes = '0;
    for (int m = 3; m < 16; m++) begin
      pass[m] = target[m] && ok[m];
      target_bytes = target_bytes | (target[m] ? onward(m) : 16'h0000);
    end
    for (int m = 0; m < 3; m++) begin
      pass[m] = 1'b0;
    end
    passed = |pass;
  end

  always_comb begin
    hunt_mode = (found && !checked) ? PRESYNC : HUNT;
    hunt_distance = (found && !checked) ? first_distance : 17'd0;
    hunt_errors = '0;
    hunt_lost = 1'b0;
    hunt_last = (found && !checked) ? first_last : 4'd0;
    hunt_header = !found ? 16'hFFFF : first_bytes | (!checked ? straddle(first_distance) : (passed ? 16'h0000 : target_bytes));
    for (int m = 3; m < 16; m++) begin
      hunt_mode = hunt_mode | (pass[m] ? sync_mode[m] : 2'd0);
      hunt_distance = hunt_distance | (pass[m] ? sync_distance[m] : 17'd0);
      hunt_errors = hunt_errors | (pass[m] ? sync_errors[m] : 3'd0);
      hunt_lost = hunt_lost | (pass[m] && sync_lost[m]);
      hunt_last = hunt_last | (pass[m] ? sync_last[m] : 4'd0);
      hunt_header = hunt_header | (pass[m] ? sync_header[m] : 16'h0000);
    end
  end

endmodule
