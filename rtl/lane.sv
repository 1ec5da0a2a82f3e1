module lane #(
  parameter int LANE_ID = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // slot from the demultiplexer
  input  logic [127:0]   slot_data,
  input  logic [4:0]     slot_client,
  input  logic           slot_valid,

  // provisioning
  input  logic [23:0]    client_enable,
  input  logic [23:0]    client_lane,
  input  logic [191:0]   client_upi,
  input  logic [23:0]    fresh_set,

  // events and status
  output logic           slot_drop,
  output logic [23:0]    in_sync,
  output logic           sync_lost_valid,
  output logic [4:0]     sync_lost_client,
  output logic [2:0]     hdr_err_count,
  output logic [4:0]     hdr_err_client,

  // corrected superblock
  output logic           sb_valid,
  output logic [4:0]     sb_client,
  output logic [511:0]   sb_data,
  output logic [7:0]     sb_flags,
  output logic           sb_uncorrectable,
  output logic           sb_corrected
);

  localparam logic [1:0] SYNC = 2'd2;

  // context word fields
  localparam int STATE_LSB = 528;
  localparam int DISCARD_BIT = 571;
  localparam int MODE_LSB = 572;
  localparam int DISTANCE_LSB = 574;
  localparam int PHASE_LSB = 591;
  localparam int FILL_LSB = 594;
  localparam int ENTRY_LSB = 601;
  localparam int CLASS_LSB = 617;

  // IN: port registers
  // the client id and valid are registered in three copies (pipeline and bypass compares, macro read,
  // fresh flags and tail stores), and the last three bytes in a second copy for the tail stores, to
  // keep the load of each port register low
  logic         in_valid;
  logic         in_valid_read;
  logic         in_valid_flag;
  logic [4:0]   in_client;
  logic [4:0]   in_client_read;
  logic [4:0]   in_client_flag;
  logic [127:0] in_data;
  logic [23:0]  in_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_valid_read <= 1'b0;
      in_valid_flag <= 1'b0;
    end else begin
      in_valid <= slot_valid;
      in_valid_read <= slot_valid;
      in_valid_flag <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_client <= slot_client;
    in_client_read <= slot_client;
    in_client_flag <= slot_client;
    in_data <= slot_data;
    in_tail <= slot_data[23:0];
  end

  // RD: accept, context read, distance to earlier words of the client, in-word header checks
  logic [23:0]       in_bound;
  logic [23:0]       in_match;
  logic [23:0]       in_match_read;
  logic [23:0]       in_match_flag;
  logic [23:0]       in_taken;
  logic              in_accept;
  logic              in_read;
  logic [7:0]        in_upi;
  logic              in_fresh;
  logic [4:1]        in_near;
  logic [15:3]       in_ok;
  logic [15:3]       in_single;
  logic [15:3][15:0] in_successor;
  logic [15:3][16:0] in_exit;

  logic              cx_valid;
  logic [4:0]        cx_client;
  logic              up_valid;
  logic [4:0]        up_client;
  logic              as_valid;
  logic [4:0]        as_client;
  logic              bank_valid;
  logic [4:0]        bank_client;
  logic [7:0]        as_upi;

  // the frame part of the bank is forwarded inside the context block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [639:0]      bank_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // client decode, one for each copy of the client id
  always_comb begin
    in_upi = '0;
    for (int c = 0; c < 24; c++) begin
      in_bound[c] = client_enable[c] && client_lane[c] == LANE_ID[0];
      in_match[c] = in_client == 5'(c);
      in_match_read[c] = in_client_read == 5'(c);
      in_match_flag[c] = in_client_flag == 5'(c);
      in_taken[c] = in_valid_flag && in_match_flag[c] && in_bound[c];
      in_upi = in_upi | (in_match_flag[c] ? client_upi[8 * c +: 8] : 8'h00);
    end
  end

  assign in_accept = in_valid && |(in_match & in_bound);
  assign in_read = in_valid_read && |(in_match_read & in_bound);
  assign in_near[1] = cx_valid && cx_client == in_client;
  assign in_near[2] = up_valid && up_client == in_client;
  assign in_near[3] = as_valid && as_client == in_client;
  assign in_near[4] = bank_valid && bank_client == in_client;

  lane_hunt u_hunt (
    .data          (in_data),
    .ok            (in_ok),
    .single        (in_single),
    .successor     (in_successor),
    .exit_distance (in_exit)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_drop <= 1'b0;
    end else begin
      slot_drop <= in_valid && !in_accept && in_client < 5'd24;
    end
  end

  logic [127:0]      cx_data;
  logic [7:0]        cx_upi;
  logic [2:1]        cx_near;
  logic [15:3]       cx_ok;
  logic [15:3]       cx_single;
  logic [15:3][15:0] cx_successor;
  logic [15:3][16:0] cx_exit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cx_valid <= 1'b0;
    end else begin
      cx_valid <= in_accept;
    end
  end

  always_ff @(posedge clk) begin
    cx_client <= in_client;
    cx_data <= in_data;
    cx_upi <= in_upi;
    cx_near <= in_fresh ? 2'b00 : in_near[2:1];
    cx_ok <= in_ok;
    cx_single <= in_single;
    cx_successor <= in_successor;
    cx_exit <= in_exit;
  end

  // CX: context selection, candidates completed with the tail, chain outcomes
  // bits 639 to 626 of the context word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [639:0]      cx_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [67:0]       up_next_frame;
  logic [67:0]       as_frame;
  logic [2:0]        cx_edge_ok;
  logic [2:0]        cx_edge_single;
  logic [2:0][15:0]  cx_edge_successor;
  logic [2:0][16:0]  cx_edge_exit;
  logic [23:0]       cx_tail;
  logic [2:0][31:0]  cx_edge_header;
  logic              as_write_valid;
  logic [639:0]      as_write_word;
  logic              as_check;
  logic [31:0]       as_check_type;

  lane_context u_context (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .fresh_set      (fresh_set),
    .read_valid     (in_read),
    .read_client    (in_client_read),
    .read_match     (in_match_flag),
    .read_taken     (in_taken),
    .read_near      (in_near),
    .read_tail      (in_tail),
    .read_fresh     (in_fresh),
    .context_tail   (cx_tail),
    .near_one_frame (up_next_frame),
    .near_two_frame (as_frame),
    .context_word   (cx_context),
    .write_valid    (as_write_valid),
    .write_client   (as_client),
    .write_word     (as_write_word),
    .write_check    (as_check),
    .write_type     (as_check_type),
    .write_upi      (as_upi),
    .bank_valid     (bank_valid),
    .bank_client    (bank_client),
    .bank_word      (bank_word)
  );

  assign cx_edge_header[0] = {cx_tail, cx_data[127:120]};
  assign cx_edge_header[1] = {cx_tail[15:0], cx_data[127:112]};
  assign cx_edge_header[2] = {cx_tail[7:0], cx_data[127:104]};

  for (genvar s = 0; s < 3; s++) begin : g_edge
    logic [15:0] pli;

    lane_hec u_hec (
      .header (cx_edge_header[s]),
      .ok     (cx_edge_ok[s]),
      .single (cx_edge_single[s]),
      .value  (pli)
    );

    lane_next #(
      .INDEX (s)
    ) u_next (
      .pli           (pli),
      .successor     (cx_edge_successor[s]),
      .exit_distance (cx_edge_exit[s])
    );
  end

  logic [15:3][1:0]  cx_sync_mode;
  logic [15:3][16:0] cx_sync_distance;
  logic [15:3][2:0]  cx_sync_errors;
  logic [15:3]       cx_sync_lost;
  logic [15:3][15:0] cx_sync_header;
  logic [15:3][3:0]  cx_sync_last;
  logic [1:0]        cx_hunt_mode;
  logic [16:0]       cx_hunt_distance;
  logic [2:0]        cx_hunt_errors;
  logic              cx_hunt_lost;
  logic [15:0]       cx_hunt_header;
  logic [3:0]        cx_hunt_last;

  lane_chain u_chain (
    .ok            (cx_ok),
    .single        (cx_single),
    .successor     (cx_successor),
    .exit_distance (cx_exit),
    .sync_mode     (cx_sync_mode),
    .sync_distance (cx_sync_distance),
    .sync_errors   (cx_sync_errors),
    .sync_lost     (cx_sync_lost),
    .sync_header   (cx_sync_header),
    .sync_last     (cx_sync_last),
    .hunt_mode     (cx_hunt_mode),
    .hunt_distance (cx_hunt_distance),
    .hunt_errors   (cx_hunt_errors),
    .hunt_lost     (cx_hunt_lost),
    .hunt_header   (cx_hunt_header),
    .hunt_last     (cx_hunt_last)
  );

  logic [127:0]      up_data;
  logic [7:0]        up_upi;
  logic [2:1]        up_near;
  // the here flag (bit 625) stays in the frame state, but the select reads it only through the class bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [625:0]      up_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:3]       up_ok;
  logic [15:3][1:0]  up_sync_mode;
  logic [15:3][16:0] up_sync_distance;
  logic [15:3][2:0]  up_sync_errors;
  logic [15:3]       up_sync_lost;
  logic [15:3][15:0] up_sync_header;
  logic [15:3][3:0]  up_sync_last;
  logic [1:0]        up_hunt_mode;
  logic [16:0]       up_hunt_distance;
  logic [2:0]        up_hunt_errors;
  logic              up_hunt_lost;
  logic [15:0]       up_hunt_header;
  logic [3:0]        up_hunt_last;
  logic [2:0]        up_edge_ok;
  logic [2:0]        up_edge_single;
  logic [2:0][15:0]  up_edge_successor;
  logic [2:0][16:0]  up_edge_exit;

  // a word of the client still in the lane at a fresh pulse was read from the old context, so it
  // leaves the lane's view of sync alone
  logic up_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
      up_stale <= 1'b0;
    end else begin
      up_valid <= cx_valid;
      up_stale <= 1'b0;
      for (int c = 0; c < 24; c++) begin
        if (cx_valid && cx_client == 5'(c) && fresh_set[c]) begin
          up_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    up_client <= cx_client;
    up_data <= cx_data;
    up_upi <= cx_upi;
    up_near <= cx_near[2:1];
    up_context <= cx_context[625:0];
    up_ok <= cx_ok;
    up_sync_mode <= cx_sync_mode;
    up_sync_distance <= cx_sync_distance;
    up_sync_errors <= cx_sync_errors;
    up_sync_lost <= cx_sync_lost;
    up_sync_header <= cx_sync_header;
    up_sync_last <= cx_sync_last;
    up_hunt_mode <= cx_hunt_mode;
    up_hunt_distance <= cx_hunt_distance;
    up_hunt_errors <= cx_hunt_errors;
    up_hunt_lost <= cx_hunt_lost;
    up_hunt_header <= cx_hunt_header;
    up_hunt_last <= cx_hunt_last;
    up_edge_ok <= cx_edge_ok;
    up_edge_single <= cx_edge_single;
    up_edge_successor <= cx_edge_successor;
    up_edge_exit <= cx_edge_exit;
  end

  // UP: delineation, frame position, fill and byte classes
  logic [1:0]       up_next_mode;
  logic [16:0]      up_next_distance;
  logic [15:0]      up_next_entry;
  logic [3:0]       up_next_class;
  logic             up_next_here;
  logic [2:0]       up_next_phase;
  logic [6:0]       up_next_fill;
  logic [2:0]       up_errors;
  logic             up_lost;
  logic [15:0]      up_header;
  logic             up_continuing;
  logic [15:0]      up_continue_data;
  logic             up_continue_check;
  logic             up_complete;
  logic [66:0]      up_keep;
  logic [66:0]      up_rotate;
  logic             up_open;
  logic             up_open_accept;
  logic             up_open_check;
  logic [15:0]      up_open_shift;
  logic [4:0]       up_payload_before;
  logic [4:0]       up_payload_total;
  logic [15:0][3:0] up_rank;
  logic [571:0]     up_segment;

  lane_delineate u_delineate (
    .mode           (up_context[MODE_LSB +: 2]),
    .distance       (up_context[DISTANCE_LSB +: 17]),
    .entry          (up_context[ENTRY_LSB +: 16]),
    .state_class    (up_context[CLASS_LSB +: 4]),
    .phase          (up_context[PHASE_LSB +: 3]),
    .fill           (up_context[FILL_LSB +: 7]),
    .ok             (up_ok),
    .sync_mode      (up_sync_mode),
    .sync_distance  (up_sync_distance),
    .sync_errors    (up_sync_errors),
    .sync_lost      (up_sync_lost),
    .sync_header    (up_sync_header),
    .sync_last      (up_sync_last),
    .hunt_mode      (up_hunt_mode),
    .hunt_distance  (up_hunt_distance),
    .hunt_errors    (up_hunt_errors),
    .hunt_lost      (up_hunt_lost),
    .hunt_header    (up_hunt_header),
    .hunt_last      (up_hunt_last),
    .edge_ok        (up_edge_ok),
    .edge_single    (up_edge_single),
    .edge_successor (up_edge_successor),
    .edge_exit      (up_edge_exit),
    .next_mode      (up_next_mode),
    .next_distance  (up_next_distance),
    .next_entry     (up_next_entry),
    .next_class     (up_next_class),
    .next_here      (up_next_here),
    .next_phase     (up_next_phase),
    .next_fill      (up_next_fill),
    .errors         (up_errors),
    .lost           (up_lost),
    .header         (up_header),
    .continuing     (up_continuing),
    .continue_data  (up_continue_data),
    .continue_check (up_continue_check),
    .complete       (up_complete),
    .keep           (up_keep),
    .rotate         (up_rotate),
    .open           (up_open),
    .open_accept    (up_open_accept),
    .open_check     (up_open_check),
    .open_shift     (up_open_shift),
    .payload_before (up_payload_before),
    .payload_total  (up_payload_total),
    .rank           (up_rank)
  );

  // the frame state carries the entry offset (distance mod 16) and the class of mode and here flag as
  // one-hot bits beside their binary forms, so that the select at UP needs no decode
  assign up_next_frame = {14'd0, up_next_here, 4'd0, up_next_class, up_next_entry, up_next_fill, up_next_phase, up_next_distance, up_next_mode};

  // the superblock part of a word two slots ahead is in the write-back bank now
  assign up_segment = up_near[2] ? bank_word[571:0] : up_context[571:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_sync <= '0;
      sync_lost_valid <= 1'b0;
      hdr_err_count <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (fresh_set[c]) begin
          in_sync[c] <= 1'b0;
        end else if (up_valid && !up_stale && up_client == 5'(c)) begin
          in_sync[c] <= up_next_mode == SYNC;
        end
      end
      sync_lost_valid <= up_valid && up_lost;
      hdr_err_count <= up_valid ? up_errors : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    sync_lost_client <= up_client;
    hdr_err_client <= up_client;
  end

  logic [127:0]     as_data;
  logic [17:0]      as_near;
  logic [571:0]     as_segment;
  logic [2:0]       as_phase;
  logic [15:0]      as_header;
  logic             as_continuing;
  logic [15:0]      as_continue_data;
  logic             as_continue_check;
  logic             as_complete;
  logic [66:0]      as_keep;
  logic [66:0]      as_rotate;
  logic             as_open;
  logic             as_open_accept;
  logic             as_open_check;
  logic [15:0]      as_open_shift;
  logic [4:0]       as_payload_before;
  logic [4:0]       as_payload_total;
  logic [15:0][3:0] as_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      as_valid <= 1'b0;
    end else begin
      as_valid <= up_valid;
    end
  end

  always_ff @(posedge clk) begin
    as_client <= up_client;
    as_data <= up_data;
    as_upi <= up_upi;
    as_near <= {18{up_near[1]}};
    as_frame <= up_next_frame;
    as_segment <= up_segment;
    as_phase <= up_context[PHASE_LSB +: 3];
    as_header <= up_header;
    as_continuing <= up_continuing;
    as_continue_data <= up_continue_data;
    as_continue_check <= up_continue_check;
    as_complete <= up_complete;
    as_keep <= up_keep;
    as_rotate <= up_rotate;
    as_open <= up_open;
    as_open_accept <= up_open_accept;
    as_open_check <= up_open_check;
    as_open_shift <= up_open_shift;
    as_payload_before <= up_payload_before;
    as_payload_total <= up_payload_total;
    as_rank <= up_rank;
  end

  // SB: descrambling, payload header check, superblock assembly
  logic [571:0] as_current;
  logic [527:0] as_next_partial;
  logic [42:0]  as_next_state;
  logic         as_next_discard;
  logic         as_done;
  logic [535:0] as_done_block;

  // the word one slot ahead has just left this stage; the select lies on the superblock loop, so it
  // is held in one copy for every 32 bits
  always_comb begin
    for (int b = 0; b < 572; b++) begin
      as_current[b] = as_near[b / 32] ? bank_word[b] : as_segment[b];
    end
  end

  lane_assemble u_assemble (
    .data           (as_data),
    .partial        (as_current[527:0]),
    .state          (as_current[STATE_LSB +: 43]),
    .discard        (as_current[DISCARD_BIT]),
    .phase          (as_phase),
    .header         (as_header),
    .continuing     (as_continuing),
    .continue_data  (as_continue_data),
    .continue_check (as_continue_check),
    .complete       (as_complete),
    .keep           (as_keep),
    .rotate         (as_rotate),
    .open           (as_open),
    .open_accept    (as_open_accept),
    .open_check     (as_open_check),
    .open_shift     (as_open_shift),
    .payload_before (as_payload_before),
    .payload_total  (as_payload_total),
    .rank           (as_rank),
    .next_partial   (as_next_partial),
    .next_state     (as_next_state),
    .next_discard   (as_next_discard),
    .check          (as_check),
    .check_type     (as_check_type),
    .done           (as_done),
    .done_block     (as_done_block)
  );

  assign as_write_valid = as_valid;
  assign as_write_word = {as_frame, as_next_discard, as_next_state, as_next_partial};

  // completed superblock, registered beside the write-back bank
  logic         block_valid;
  logic [4:0]   block_client;
  logic [535:0] block_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= as_valid && as_done;
    end
  end

  // the register holds between superblocks, so the syndrome trees see no new input; the gate opens
  // on every complete superblock, also on one that is then discarded, because as_complete is
  // registered and the discard flag comes late from the context bank
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (as_valid & as_complete),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_client <= as_client;
    block_data <= as_done_block;
  end

  // SY and CO
  logic         syndrome_valid;
  logic [4:0]   syndrome_client;
  logic [519:0] syndrome_block;
  logic [15:0]  syndrome_value;

  sb_syndrome u_syndrome (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (block_valid),
    .in_client    (block_client),
    .in_sb        (block_data),
    .out_valid    (syndrome_valid),
    .out_client   (syndrome_client),
    .out_sb       (syndrome_block),
    .out_syndrome (syndrome_value)
  );

  sb_correct u_correct (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .in_valid         (syndrome_valid),
    .in_client        (syndrome_client),
    .in_sb            (syndrome_block),
    .in_syndrome      (syndrome_value),
    .sb_valid         (sb_valid),
    .sb_client        (sb_client),
    .sb_data          (sb_data),
    .sb_flags         (sb_flags),
    .sb_uncorrectable (sb_uncorrectable),
    .sb_corrected     (sb_corrected)
  );

endmodule
