module lane_delineate (
  // frame part of the context
  input  logic [1:0]         mode,
  input  logic [16:0]        distance,
  input  logic [15:0]        entry,
  input  logic [3:0]         state_class,
  input  logic [2:0]         phase,
  input  logic [6:0]         fill,

  // chain outcomes of the in-word candidates
  input  logic [15:3]        ok,
  input  logic [15:3][1:0]   sync_mode,
  input  logic [15:3][16:0]  sync_distance,
  input  logic [15:3][2:0]   sync_errors,
  input  logic [15:3]        sync_lost,
  input  logic [15:3][15:0]  sync_header,
  input  logic [15:3][3:0]   sync_last,
  input  logic [1:0]         hunt_mode,
  input  logic [16:0]        hunt_distance,
  input  logic [2:0]         hunt_errors,
  input  logic               hunt_lost,
  input  logic [15:0]        hunt_header,
  input  logic [3:0]         hunt_last,

  // candidates completed with the previous word's tail
  input  logic [2:0]         edge_ok,
  input  logic [2:0]         edge_single,
  input  logic [2:0][15:0]   edge_successor,
  input  logic [2:0][16:0]   edge_exit,

  // new frame part
  output logic [1:0]         next_mode,
  output logic [16:0]        next_distance,
  output logic [15:0]        next_entry,
  output logic [3:0]         next_class,
  output logic               next_here,
  output logic [2:0]         next_phase,
  output logic [6:0]         next_fill,

  // events
  output logic [2:0]         errors,
  output logic               lost,

  // byte classes and placement for the superblock stage
  output logic [15:0]        header,
  output logic               continuing,
  output logic [15:0]        continue_data,
  output logic               continue_check,
  output logic               complete,
  output logic [66:0]        keep,
  output logic [66:0]        rotate,
  output logic               open,
  output logic               open_accept,
  output logic               open_check,
  output logic [15:0]        open_shift,
  output logic [4:0]         payload_before,
  output logic [4:0]         payload_total,
  output logic [15:0][3:0]   rank
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  function automatic logic [15:0] window(input int c);
    return 16'((32'h0000000F << c) >> 3);
  endfunction

  function automatic logic [15:0] onward(input int c);
    return 16'((32'hFFFFFFFF << c) >> 3);
  endfunction

  function automatic logic [15:0] straddle(input logic [16:0] gap);
    logic [15:0] bytes;
    bytes = (gap < 17'd3) ? 16'hFFFF << (17'd13 + gap) : 16'h0000;
    return bytes;
  endfunction

  function automatic logic [3:0] classify(input logic [1:0] state, input logic near);
    logic [3:0] flags;
    flags[0] = state != PRESYNC && state != SYNC;
    flags[1] = (state == PRESYNC || state == SYNC) && !near;
    flags[2] = state == SYNC && near;
    flags[3] = state == PRESYNC && near;
    return flags;
  endfunction

  // outcomes that start at a candidate completed with the tail
  logic [2:0][1:0]  edge_sync_mode;
  logic [2:0][16:0] edge_sync_distance;
  logic [2:0][2:0]  edge_sync_errors;
  logic [2:0]       edge_sync_lost;
  logic [2:0][15:0] edge_sync_header;
  logic [2:0][3:0]  edge_sync_last;
  logic [2:0][1:0]  edge_found_mode;
  logic [2:0][16:0] edge_found_distance;
  logic [2:0][2:0]  edge_found_errors;
  logic [2:0]       edge_found_lost;
  logic [2:0][15:0] edge_found_header;
  logic [2:0][3:0]  edge_found_last;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic pass;
      pass = 1'b0;
      if (!edge_ok[s] && !edge_single[s]) begin
        edge_sync_mode[s] = HUNT;
        edge_sync_distance[s] = '0;
        edge_sync_errors[s] = 3'd1;
        edge_sync_lost[s] = 1'b1;
        edge_sync_header[s] = '1;
        edge_sync_last[s] = 4'(s);
      end else if (|edge_successor[s]) begin
        edge_sync_mode[s] = '0;
        edge_sync_distance[s] = '0;
        edge_sync_errors[s] = {2'b00, edge_single[s]};
        edge_sync_lost[s] = 1'b0;
        edge_sync_header[s] = window(s);
        edge_sync_last[s] = '0;
        for (int m = 4; m < 16; m++) begin
          pass = edge_successor[s][m];
          edge_sync_mode[s] = edge_sync_mode[s] | (pass ? sync_mode[m] : 2'd0);
          edge_sync_distance[s] = edge_sync_distance[s] | (pass ? sync_distance[m] : 17'd0);
          edge_sync_errors[s] = edge_sync_errors[s] + (pass ? sync_errors[m] : 3'd0);
          edge_sync_lost[s] = edge_sync_lost[s] | (pass && sync_lost[m]);
          edge_sync_header[s] = edge_sync_header[s] | (pass ? sync_header[m] : 16'h0000);
          edge_sync_last[s] = edge_sync_last[s] | (pass ? sync_last[m] : 4'd0);
        end
      end else begin
        edge_sync_mode[s] = SYNC;
        edge_sync_distance[s] = edge_exit[s];
        edge_sync_errors[s] = {2'b00, edge_single[s]};
        edge_sync_lost[s] = 1'b0;
        edge_sync_header[s] = window(s) | straddle(edge_exit[s]);
        edge_sync_last[s] = 4'(s);
      end

      if (|edge_successor[s]) begin
        edge_found_mode[s] = HUNT;
        edge_found_distance[s] = '0;
        edge_found_errors[s] = '0;
        edge_found_lost[s] = 1'b0;
        edge_found_header[s] = window(s);
        edge_found_last[s] = '0;
        for (int m = 4; m < 16; m++) begin
          pass = edge_successor[s][m] && ok[m];
          edge_found_mode[s] = edge_found_mode[s] | (pass ? sync_mode[m] : 2'd0);
          edge_found_distance[s] = edge_found_distance[s] | (pass ? sync_distance[m] : 17'd0);
          edge_found_errors[s] = edge_found_errors[s] | (pass ? sync_errors[m] : 3'd0);
          edge_found_lost[s] = edge_found_lost[s] | (pass && sync_lost[m]);
          edge_found_last[s] = edge_found_last[s] | (pass ? sync_last[m] : 4'd0);
          if (pass) begin
            edge_found_header[s] = edge_found_header[s] | sync_header[m];
          end else if (edge_successor[s][m]) begin
            edge_found_header[s] = edge_found_header[s] | onward(m);
          end
        end
      end else begin
        edge_found_mode[s] = PRESYNC;
        edge_found_distance[s] = edge_exit[s];
        edge_found_errors[s] = '0;
        edge_found_lost[s] = 1'b0;
        edge_found_header[s] = window(s) | straddle(edge_exit[s]);
        edge_found_last[s] = 4'(s);
      end
    end
  end

  // frame state after an outcome whose last good header is at candidate last
  function automatic logic [9:0] open_state(input logic [1:0] result, input logic [3:0] last);
    logic [2:0] phase_after;
    logic [6:0] fill_after;
    phase_after = 3'd4;
    fill_after = '0;
    if (result != HUNT) begin
      if (last >= 4'd12) begin
        phase_after = 3'(4'd15 - last);
      end else begin
        fill_after = 7'(4'd11 - last);
      end
    end
    return {phase_after, fill_after};
  endfunction

  // sources of the select: 16 entry candidates, the hunt and the word without a header
  logic [15:0][1:0]  source_mode;
  logic [15:0][16:0] source_distance;
  logic [15:0][2:0]  source_errors;
  logic [15:0]       source_lost;
  logic [15:0][15:0] source_header;
  logic [15:0][3:0]  source_last;
  logic [15:0][9:0]  source_state;
  logic [1:0]        all_hunt_mode;
  logic [16:0]       all_hunt_distance;
  logic [2:0]        all_hunt_errors;
  logic              all_hunt_lost;
  logic [15:0]       all_hunt_header;
  logic [3:0]        all_hunt_last;
  logic [9:0]        all_hunt_state;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      if (e < 3) begin
        source_mode[e] = edge_sync_mode[e];
        source_distance[e] = edge_sync_distance[e];
        source_errors[e] = edge_sync_errors[e];
        source_lost[e] = edge_sync_lost[e];
        source_header[e] = edge_sync_header[e];
        source_last[e] = edge_sync_last[e];
      end else begin
        source_mode[e] = sync_mode[e];
        source_distance[e] = sync_distance[e];
        source_errors[e] = sync_errors[e];
        source_lost[e] = sync_lost[e];
        source_header[e] = sync_header[e];
        source_last[e] = sync_last[e];
      end
      source_state[e] = open_state(source_mode[e], source_last[e]);
    end

    if (edge_ok[0]) begin
      all_hunt_mode = edge_found_mode[0];
      all_hunt_distance = edge_found_distance[0];
      all_hunt_errors = edge_found_errors[0];
      all_hunt_lost = edge_found_lost[0];
      all_hunt_header = edge_found_header[0];
      all_hunt_last = edge_found_last[0];
    end else if (edge_ok[1]) begin
      all_hunt_mode = edge_found_mode[1];
      all_hunt_distance = edge_found_distance[1];
      all_hunt_errors = edge_found_errors[1];
      all_hunt_lost = edge_found_lost[1];
      all_hunt_header = edge_found_header[1];
      all_hunt_last = edge_found_last[1];
    end else if (edge_ok[2]) begin
      all_hunt_mode = edge_found_mode[2];
      all_hunt_distance = edge_found_distance[2];
      all_hunt_errors = edge_found_errors[2];
      all_hunt_lost = edge_found_lost[2];
      all_hunt_header = edge_found_header[2];
      all_hunt_last = edge_found_last[2];
    end else begin
      all_hunt_mode = hunt_mode;
      all_hunt_distance = hunt_distance;
      all_hunt_errors = hunt_errors;
      all_hunt_lost = hunt_lost;
      all_hunt_header = hunt_header;
      all_hunt_last = hunt_last;
    end
    all_hunt_state = open_state(all_hunt_mode, all_hunt_last);
  end

  // one select by the entry state
  logic        is_sync;
  logic        in_hunt;
  logic        no_header;
  logic [15:0] take;
  logic [15:0] entry_ok;
  logic        quiet;
  logic [15:0] quiet_header;
  logic [16:0] distance_left;
  logic [6:0]  fill_word;
  logic [6:0]  fill_left;

  // the class bits are hunt, no header in this word, header expected in sync and header expected in presync
  assign is_sync = mode == SYNC;
  assign in_hunt = state_class[0];
  assign no_header = state_class[1];
  assign distance_left = distance - 17'd16;
  assign fill_word = (fill >= 7'd51) ? fill - 7'd51 : fill + 7'd16;
  assign fill_left = (phase < 3'd4) ? 7'd12 + 7'(phase) : fill_word;
  assign entry_ok = {ok, edge_ok};

  // a failed presync check leaves the bytes from that header on unused
  always_comb begin
    quiet_header = '0;
    for (int e = 0; e < 16; e++) begin
      take[e] = entry[e] && (state_class[2] || (state_class[3] && entry_ok[e]));
      quiet_header = quiet_header | (entry[e] ? onward(e) : 16'h0000);
    end
  end

  assign quiet = state_class[3] && !(|(entry & entry_ok));

  // flags of each source, ahead of the select
  logic [15:0]       source_open;
  logic [15:0]       source_accept;
  logic [15:0]       source_check;
  logic [15:0]       source_here;
  logic [15:0][15:0] source_entry;
  logic [15:0][3:0]  source_class;
  logic [15:0]       all_hunt_entry;
  logic [3:0]        all_hunt_class;
  logic              all_hunt_open;
  logic              all_hunt_accept;
  logic              all_hunt_check;
  logic              all_hunt_here;
  logic [3:0]        gap_class;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      source_open[e] = source_mode[e] != HUNT;
      source_accept[e] = source_mode[e] == SYNC;
      source_check[e] = source_last[e] <= 4'd11;
      source_here[e] = source_distance[e] < 17'd16;
      source_entry[e] = 16'h0001 << source_distance[e][3:0];
      source_class[e] = classify(source_mode[e], source_here[e]);
    end
  end

  assign all_hunt_entry = 16'h0001 << all_hunt_distance[3:0];
  assign all_hunt_open = all_hunt_mode != HUNT;
  assign all_hunt_accept = all_hunt_mode == SYNC;
  assign all_hunt_check = all_hunt_last <= 4'd11;
  assign all_hunt_here = all_hunt_distance < 17'd16;
  assign all_hunt_class = classify(all_hunt_mode, all_hunt_here);
  assign gap_class = classify(mode, distance < 17'd32);

  // the selects are exclusive, so the select is a plain and-or
  logic [1:0]  pick_mode;
  logic [16:0] pick_distance;
  logic [15:0] pick_entry;
  logic [3:0]  pick_class;
  logic [2:0]  pick_errors;
  logic        pick_lost;
  logic [15:0] pick_header;
  logic [3:0]  pick_last;
  logic [9:0]  pick_state;
  logic        pick_here;
  logic        pick_open;
  logic        pick_accept;
  logic        pick_check;

  always_comb begin
    pick_mode = (in_hunt ? all_hunt_mode : 2'd0) | (no_header ? mode : 2'd0);
    pick_distance = (in_hunt ? all_hunt_distance : 17'd0) | (no_header ? distance_left : 17'd0);
    pick_entry = (in_hunt ? all_hunt_entry : 16'h0000) | (no_header ? entry : 16'h0000) | (quiet ? 16'h0001 : 16'h0000);
    pick_class = (in_hunt ? all_hunt_class : 4'h0) | (no_header ? gap_class : 4'h0) | (quiet ? 4'h1 : 4'h0);
    pick_errors = in_hunt ? all_hunt_errors : 3'd0;
    pick_lost = in_hunt && all_hunt_lost;
    pick_header = (in_hunt ? all_hunt_header : 16'h0000) | (no_header ? straddle(distance_left) : 16'h0000) | (quiet ? quiet_header : 16'h0000);
    pick_last = in_hunt ? all_hunt_last : 4'd0;
    pick_state = (in_hunt ? all_hunt_state : 10'd0) | (no_header ? {3'd4, fill_left} : 10'd0) | (quiet ? {3'd4, 7'd0} : 10'd0);
    pick_here = (in_hunt && all_hunt_here) || (no_header && distance < 17'd32) || quiet;
    pick_open = in_hunt && all_hunt_open;
    pick_accept = (in_hunt && all_hunt_accept) || (no_header && is_sync);
    pick_check = (in_hunt && all_hunt_check) || no_header || quiet;
    for (int e = 0; e < 16; e++) begin
      pick_mode = pick_mode | (take[e] ? source_mode[e] : 2'd0);
      pick_distance = pick_distance | (take[e] ? source_distance[e] : 17'd0);
      pick_entry = pick_entry | (take[e] ? source_entry[e] : 16'h0000);
      pick_class = pick_class | (take[e] ? source_class[e] : 4'h0);
      pick_errors = pick_errors | (take[e] ? source_errors[e] : 3'd0);
      pick_lost = pick_lost | (take[e] && source_lost[e]);
      pick_header = pick_header | (take[e] ? source_header[e] : 16'h0000);
      pick_last = pick_last | (take[e] ? source_last[e] : 4'd0);
      pick_state = pick_state | (take[e] ? source_state[e] : 10'd0);
      pick_here = pick_here | (take[e] && source_here[e]);
      pick_open = pick_open | (take[e] && source_open[e]);
      pick_accept = pick_accept | (take[e] && source_accept[e]);
      pick_check = pick_check | (take[e] && source_check[e]);
    end
  end

  // frame state update
  assign open = pick_open;
  assign open_accept = pick_accept;
  assign open_check = pick_check;
  assign next_mode = pick_mode;
  assign next_distance = pick_distance;
  assign next_entry = pick_entry;
  assign next_class = pick_class;
  assign next_here = pick_here;
  assign next_phase = pick_state[9:7];
  assign next_fill = pick_state[6:0];
  assign errors = pick_errors;
  assign lost = pick_lost;
  assign header = pick_header;

  // bytes of the frame that continues from the previous word
  logic [4:0] continue_end;
  logic [4:0] check_bytes;
  logic [4:0] continue_bytes;
  logic [6:0] rotate_amount;

  // a header that starts at byte 13, 14 or 15 ends the frame in this word although it ends in the next
  logic header_late;

  assign continuing = !in_hunt;
  assign header_late = distance[16:5] == 12'd0 && distance[4:0] < 5'd19;
  assign continue_end = no_header ? (header_late ? distance[4:0] - 5'd3 : 5'd16)
                      : ((distance[3:0] >= 4'd3) ? 5'(distance[3:0] - 4'd3) : 5'd0);
  assign check_bytes = (phase < 3'd4) ? 5'(3'd4 - phase) : 5'd0;
  assign continue_bytes = (continue_end > check_bytes) ? continue_end - check_bytes : 5'd0;
  assign continue_check = !in_hunt && phase < 3'd4 && continue_end >= check_bytes;
  assign complete = !in_hunt && (fill + 7'(continue_bytes) >= 7'd67);
  assign rotate_amount = (fill >= 7'(check_bytes)) ? fill - 7'(check_bytes) : fill + 7'd67 - 7'(check_bytes);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      continue_data[k] = !in_hunt && 5'(k) >= check_bytes && 5'(k) < continue_end;
    end
    for (int j = 0; j < 67; j++) begin
      keep[j] = 7'(j) < fill;
      rotate[j] = rotate_amount == 7'(j);
    end
    for (int s = 0; s < 16; s++) begin
      open_shift[s] = open && 5'(pick_last) + 5'd1 == 5'(s);
    end
  end

  // payload byte counts for the descrambler history, summed by groups of four bytes
  logic [15:0]     payload;
  logic [15:0]     payload_early;
  logic [3:0][2:0] group_payload;
  logic [3:0][2:0] group_early;
  logic [3:0][3:0] group_offset;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      payload[k] = !pick_header[k];
      payload_early[k] = payload[k] && 5'(k) + 5'd3 < 5'(pick_last);
    end
    for (int g = 0; g < 4; g++) begin
      group_payload[g] = 3'(payload[4 * g]) + 3'(payload[4 * g + 1]) + 3'(payload[4 * g + 2]) + 3'(payload[4 * g + 3]);
      group_early[g] = 3'(payload_early[4 * g]) + 3'(payload_early[4 * g + 1]) + 3'(payload_early[4 * g + 2]) + 3'(payload_early[4 * g + 3]);
    end
    group_offset[0] = '0;
    group_offset[1] = 4'(group_payload[0]);
    group_offset[2] = 4'(group_payload[0]) + 4'(group_payload[1]);
    group_offset[3] = 4'(group_payload[0]) + 4'(group_payload[1]) + 4'(group_payload[2]);
    payload_total = (5'(group_payload[0]) + 5'(group_payload[1])) + (5'(group_payload[2]) + 5'(group_payload[3]));
    payload_before = (5'(group_early[0]) + 5'(group_early[1])) + (5'(group_early[2]) + 5'(group_early[3]));
    for (int k = 0; k < 16; k++) begin
      logic [2:0] earlier;
      earlier = '0;
      for (int i = 4 * (k / 4); i < k; i++) begin
        earlier = earlier + 3'(payload[i]);
      end
      rank[k] = group_offset[k / 4] + 4'(earlier);
    end
  end

endmodule
