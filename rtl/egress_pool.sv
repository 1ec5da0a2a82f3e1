module egress_pool #(
  parameter int ENTRIES = 16,
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   sb_valid,
  input  logic [4:0]             sb_client,
  input  logic [511:0]           sb_data,
  input  logic [7:0]             sb_flags,
  input  logic                   sb_uncorrectable,
  input  logic [23:0]            client_discard,
  output logic [CHANNELS-1:0]    ch_valid,
  output logic [CHANNELS*5-1:0]  ch_client,
  output logic [CHANNELS*36-1:0] ch_chars,
  output logic [CHANNELS*4-1:0]  ch_char_valid,
  output logic [CHANNELS-1:0]    ch_last,
  output logic                   pool_drop_valid,
  output logic [4:0]             pool_drop_client
);

  logic [ENTRIES-1:0]    held;
  logic [ENTRIES-1:0]    dependency [ENTRIES];
  logic [ENTRIES-1:0]    older [ENTRIES];
  logic [ENTRIES*65-1:0] entry_block;
  logic [ENTRIES-1:0]    entry_last;
  logic [ENTRIES-1:0]    entry_uncorrectable;
  logic [ENTRIES*5-1:0]  entry_client;
  logic [ENTRIES-1:0]    entry_advance;
  logic [ENTRIES-1:0]    entry_release;
  logic [ENTRIES-1:0]    entry_kill;
  logic [ENTRIES-1:0]    entry_gone;
  logic [CHANNELS-1:0]   channel_busy;
  logic [CHANNELS-1:0]   channel_take;
  logic [ENTRIES-1:0]    channel_selected [CHANNELS];
  logic [31:0]           discard_wide;

  assign discard_wide = {8'd0, client_discard};

  // all-pad blocks of the arriving superblock
  // A block of eight 65B_PAD control octets in position order holds no character, so
  // it is never stored as pending and no channel spends cycles on it.
  logic [7:0] pad_block;
  logic [7:0] pending;
  logic [7:0] load_current;
  logic [7:0] load_rest;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pad_block[b] = sb_flags[7-b];
      for (int j = 0; j < 8; j++) begin
        logic [7:0] octet;
        octet = sb_data[511-64*b-8*j -: 8];
        pad_block[b] = pad_block[b] & (octet[6:0] == {3'(j), 4'd13}) & (octet[7] | (j == 7));
      end
    end
  end

  assign pending = sb_uncorrectable ? 8'hFF : ~pad_block;
  assign load_current = pending & (~pending + 8'd1);
  assign load_rest = pending & ~load_current;

  // entry for the arriving superblock
  // The lowest free entry is written by every superblock, also by one that is then
  // dropped or holds no character, because only held entries are ever read.
  logic [ENTRIES-1:0] free_entry;
  logic [ENTRIES-1:0] write_entry;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] client_match;
  logic               arrival_discard;
  logic               arrival_wanted;
  logic               accept;
  logic               drop;
  logic               client_held;

  assign free_entry = ~held & (held + 1'b1);
  assign write_entry = sb_valid ? free_entry : '0;
  assign arrival_discard = discard_wide[sb_client];
  assign arrival_wanted = sb_valid & ~arrival_discard & (|pending);
  assign accept = arrival_wanted & ~(&held);
  assign drop = arrival_wanted & (&held);
  assign allocate = accept ? free_entry : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign client_match[i] = held[i] & (entry_client[5*i +: 5] == sb_client);
  end

  assign client_held = |client_match;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    pool_entry u_entry (
      .clk                (clk),
      .test_enable        (test_enable),
      .load               (write_entry[i]),
      .load_client        (sb_client),
      .load_data          (sb_data),
      .load_flags         (sb_flags),
      .load_uncorrectable (sb_uncorrectable),
      .load_current       (load_current),
      .load_rest          (load_rest),
      .advance            (entry_advance[i]),
      .block              (entry_block[65*i +: 65]),
      .block_last         (entry_last[i]),
      .uncorrectable      (entry_uncorrectable[i]),
      .client             (entry_client[5*i +: 5])
    );
  end

  // entries taken by the channels, and discarded
  always_comb begin
    entry_advance = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      entry_advance = entry_advance | (channel_selected[c] & {ENTRIES{channel_take[c]}});
    end
  end

  assign entry_release = entry_advance & entry_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_kill
    assign entry_kill[i] = held[i] & discard_wide[entry_client[5*i +: 5]];
  end

  assign entry_gone = entry_release | entry_kill;

  // oldest waiting entry whose client has no older entry held
  logic [ENTRIES-1:0] assigned;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;

  always_comb begin
    assigned = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      assigned = assigned | channel_selected[c];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic passed;
      eligible[i] = held[i] & ~assigned[i] & ~|dependency[i];
      passed = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        passed = passed | (held[j] & ~assigned[j] & ~|dependency[j] & older[j][i]);
      end
      pick[i] = eligible[i] & ~passed;
    end
  end

  // free channels
  // The scheduler takes the lowest free channel. An arrival whose client holds no
  // entry goes straight to the highest free one when it is the oldest superblock
  // that could start, which saves the scheduler's cycle of latency.
  logic [CHANNELS-1:0] channel_free;
  logic [CHANNELS-1:0] lowest_free;
  logic [CHANNELS-1:0] highest_free;
  logic [CHANNELS-1:0] reversed_free;
  logic [CHANNELS-1:0] reversed_highest;
  logic                schedule;
  logic                direct;
  logic                one_eligible;
  logic                two_free;

  assign channel_free = ~channel_busy;
  assign lowest_free = channel_free & (~channel_free + 1'b1);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_reverse
    assign reversed_free[c] = channel_free[CHANNELS-1-c];
    assign highest_free[c] = reversed_highest[CHANNELS-1-c];
  end

  assign reversed_highest = reversed_free & (~reversed_free + 1'b1);
  assign two_free = |(channel_free & ~lowest_free);
  assign one_eligible = ~|(eligible & ~pick);
  assign schedule = (|eligible) & (|channel_free);
  assign direct = accept & ~client_held & (|channel_free) & (~|eligible | (two_free & one_eligible));

  // channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic               assign_valid;
    logic [ENTRIES-1:0] assign_entry;

    assign assign_valid = (schedule & lowest_free[c]) | (direct & highest_free[c]);
    assign assign_entry = (schedule & lowest_free[c]) ? pick : allocate;

    pool_channel #(
      .ENTRIES (ENTRIES)
    ) u_channel (
      .clk                 (clk),
      .rst                 (rst),
      .test_enable         (test_enable),
      .assign_valid        (assign_valid),
      .assign_entry        (assign_entry),
      .entry_block         (entry_block),
      .entry_last          (entry_last),
      .entry_uncorrectable (entry_uncorrectable),
      .entry_client        (entry_client),
      .entry_kill          (entry_kill),
      .client_discard      (client_discard),
      .busy                (channel_busy[c]),
      .selected            (channel_selected[c]),
      .take                (channel_take[c]),
      .ch_valid            (ch_valid[c]),
      .ch_client           (ch_client[5*c +: 5]),
      .ch_chars            (ch_chars[36*c +: 36]),
      .ch_char_valid       (ch_char_valid[4*c +: 4]),
      .ch_last             (ch_last[c])
    );
  end

  // entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= (held & ~entry_gone) | allocate;
    end
  end

  // Both matrices are read only in rows and columns of held entries, and a row is
  // rewritten whenever its entry is allocated, so neither needs a reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        dependency[i] <= client_match & ~entry_gone;
        older[i] <= '0;
      end else begin
        dependency[i] <= dependency[i] & ~entry_gone;
        older[i] <= older[i] | (allocate & {ENTRIES{held[i]}});
      end
    end
  end

  // drop report
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_drop_valid <= 1'b0;
    end else begin
      pool_drop_valid <= drop;
    end
  end

  always_ff @(posedge clk) begin
    pool_drop_client <= sb_client;
  end

endmodule
