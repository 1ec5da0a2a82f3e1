module reg_engine
  import gfpt_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  input  logic                      req,
  input  logic                      req_write,
  input  logic [9:0]                req_addr,
  input  logic [15:0]               req_wdata,
  input  logic                      reg_ready,
  output logic                      ack,
  output logic [15:0]               rdata,
  output logic                      core_ready,

  output logic [CLIENTS-1:0]        client_enable,
  output logic [CLIENTS-1:0]        client_lane,
  output logic [CLIENTS*8-1:0]      client_upi,
  output logic [CLIENTS-1:0]        fresh_set,
  output logic [CLIENTS-1:0]        client_discard,

  input  logic [LANES-1:0]          slot_drop,
  input  logic [LANES*CLIENTS-1:0]  in_sync,
  input  logic [LANES-1:0]          sync_lost_valid,
  input  logic [LANES*5-1:0]        sync_lost_client,
  input  logic [LANES*3-1:0]        hdr_err_count,
  input  logic [LANES*5-1:0]        hdr_err_client,
  input  logic [LANES-1:0]          sb_valid,
  input  logic [LANES*5-1:0]        sb_client,
  input  logic [LANES-1:0]          sb_corrected,
  input  logic [LANES-1:0]          sb_uncorrectable,
  input  logic [LANES-1:0]          pool_drop_valid,
  input  logic [LANES*5-1:0]        pool_drop_client,
  input  logic [CLIENTS-1:0]        buffer_drop,

  output logic [CLIENTS-1:0]        stat_sync,
  output logic [CLIENTS-1:0]        stat_alarm
);

  localparam int LANE_LIMIT = 12;
  localparam logic [15:0] REVISION = 16'h0102;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    ACKNOWLEDGE,
    CLOSE
  } state_t;

  state_t state;

  // crossings from reg_clk
  logic req_sync;
  logic reg_ready_sync;

  sync_cell #(
    .WIDTH  (2),
    .STAGES (3)
  ) u_req_sync (
    .clk (clk),
    .d   ({req, reg_ready}),
    .q   ({req_sync, reg_ready_sync})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // command, held by the management port while req is high
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 7:2 of a provisioning word are reserved
  logic [15:0] cmd_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (state == IDLE && req_sync && reg_ready_sync),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_write <= req_write;
    cmd_addr  <= req_addr;
    cmd_wdata <= req_wdata;
  end

  // address decode
  logic       is_provision;
  logic       is_counter;
  logic       is_lane_counter;
  logic       is_lanes;
  logic       is_revision;
  logic [4:0] provision_client;
  logic [4:0] counter_client;
  logic [1:0] counter_kind;

  assign provision_client = cmd_addr[4:0];
  assign counter_client   = cmd_addr[6:2];
  assign counter_kind     = cmd_addr[1:0];
  assign is_provision     = cmd_addr[9:5] == 5'd0 && provision_client < 5'(CLIENTS);
  assign is_counter       = cmd_addr[9:7] == 3'b010 && counter_client < 5'(CLIENTS);
  assign is_lane_counter  = cmd_addr[9:7] == 3'b011 && cmd_addr[6:0] < 7'(LANES);
  assign is_lanes         = cmd_addr == 10'h1F0;
  assign is_revision      = cmd_addr == 10'h1F1;

  // provisioning registers
  logic [7:0] upi [CLIENTS];
  logic [4:0] lane_count [2];
  logic       old_enable;
  logic       old_lane;
  logic [7:0] old_upi;
  logic       new_enable;
  logic       new_lane;
  logic [7:0] new_upi;
  logic       lane_missing;
  logic       lane_moved;
  logic       lane_full;
  logic       accept;
  logic       changed;
  logic [15:0] provision_value;

  always_comb begin
    old_enable = 1'b0;
    old_lane   = 1'b0;
    old_upi    = 8'd0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (provision_client == 5'(c)) begin
        old_enable = client_enable[c];
        old_lane   = client_lane[c];
        old_upi    = upi[c];
      end
    end
  end

  assign new_enable = cmd_wdata[0];
  assign new_lane   = cmd_wdata[1];
  assign new_upi    = cmd_wdata[15:8];

  // refusal rules
  assign lane_missing = new_lane && LANES == 1;
  assign lane_moved   = old_enable && new_enable && old_lane != new_lane;
  assign lane_full    = LANES == 2 && new_enable && !old_enable && lane_count[new_lane] >= 5'(LANE_LIMIT);
  assign accept       = cmd_write && is_provision && !lane_missing && !lane_moved && !lane_full;
  assign changed      = old_enable != new_enable || old_lane != new_lane;

  always_comb begin
    if (accept) begin
      provision_value = {new_upi, 6'd0, new_lane, new_enable};
    end else begin
      provision_value = {old_upi, 6'd0, old_lane, old_enable};
    end
  end

  logic provision_clk;

  clock_gate u_provision_gate (
    .clk         (clk),
    .enable      (rst || (state == ACCESS && accept)),
    .test_enable (test_enable),
    .gated_clk   (provision_clk)
  );

  always_ff @(posedge provision_clk) begin
    if (rst) begin
      client_enable <= '0;
      client_lane   <= '0;
      for (int c = 0; c < CLIENTS; c++) begin
        upi[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (provision_client == 5'(c)) begin
          client_enable[c] <= new_enable;
          client_lane[c]   <= new_lane;
          upi[c]           <= new_upi;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_set <= '0;
    end else begin
      fresh_set <= '0;
      if (state == ACCESS && accept) begin
        for (int c = 0; c < CLIENTS; c++) begin
          fresh_set[c] <= provision_client == 5'(c) && changed;
        end
      end
    end
  end

  // the fresh pulse also discards the client's pool entries and carried characters
  assign client_discard = fresh_set;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_upi
    assign client_upi[8*c+7:8*c] = upi[c];
  end

  // enabled clients a lane, for the thirteenth-client rule
  logic [4:0] lane_total [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_total[l] = 5'd0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (client_enable[c] && client_lane[c] == l[0]) begin
          lane_total[l] = lane_total[l] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count[0] <= 5'd0;
      lane_count[1] <= 5'd0;
    end else begin
      lane_count[0] <= lane_total[0];
      lane_count[1] <= lane_total[1];
    end
  end

  // event inputs
  logic [LANES-1:0]         slot_drop_q;
  logic [LANES*CLIENTS-1:0] in_sync_q;
  logic [LANES-1:0]         sync_lost_valid_q;
  logic [4:0]               sync_lost_client_q [LANES];
  logic [2:0]               hdr_err_count_q [LANES];
  logic [4:0]               hdr_err_client_q [LANES];
  logic [LANES-1:0]         sb_valid_q;
  logic [4:0]               sb_client_q [LANES];
  logic [LANES-1:0]         sb_corrected_q;
  logic [LANES-1:0]         sb_uncorrectable_q;
  logic [LANES-1:0]         pool_drop_valid_q;
  logic [4:0]               pool_drop_client_q [LANES];
  logic [CLIENTS-1:0]       buffer_drop_q;
  logic [LANES-1:0]         slot_drop_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_drop_q       <= '0;
      in_sync_q         <= '0;
      sync_lost_valid_q <= '0;
      sb_valid_q        <= '0;
      pool_drop_valid_q <= '0;
      buffer_drop_q     <= '0;
      for (int l = 0; l < LANES; l++) begin
        hdr_err_count_q[l] <= 3'd0;
      end
    end else begin
      slot_drop_q       <= slot_drop;
      in_sync_q         <= in_sync;
      sync_lost_valid_q <= sync_lost_valid;
      sb_valid_q        <= sb_valid;
      pool_drop_valid_q <= pool_drop_valid;
      buffer_drop_q     <= buffer_drop;
      for (int l = 0; l < LANES; l++) begin
        hdr_err_count_q[l] <= hdr_err_count[3*l+:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    sb_corrected_q     <= sb_corrected;
    sb_uncorrectable_q <= sb_uncorrectable;
    for (int l = 0; l < LANES; l++) begin
      sync_lost_client_q[l] <= sync_lost_client[5*l+:5];
      hdr_err_client_q[l]   <= hdr_err_client[5*l+:5];
      sb_client_q[l]        <= sb_client[5*l+:5];
      pool_drop_client_q[l] <= pool_drop_client[5*l+:5];
    end
  end

  // per-client increments, every event of the cycle summed over the lanes
  logic [3:0] header_sum [CLIENTS];
  logic [1:0] corrected_sum [CLIENTS];
  logic [1:0] uncorrectable_sum [CLIENTS];
  logic [1:0] dropped_sum [CLIENTS];
  logic       lost_any [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      header_sum[c]        = 4'd0;
      corrected_sum[c]     = 2'd0;
      uncorrectable_sum[c] = 2'd0;
      dropped_sum[c]       = {1'b0, buffer_drop_q[c]};
      lost_any[c]          = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (hdr_err_client_q[l] == 5'(c)) begin
          header_sum[c] = header_sum[c] + {1'b0, hdr_err_count_q[l]};
        end
        if (sb_valid_q[l] && sb_client_q[l] == 5'(c)) begin
          corrected_sum[c]     = corrected_sum[c] + {1'b0, sb_corrected_q[l]};
          uncorrectable_sum[c] = uncorrectable_sum[c] + {1'b0, sb_uncorrectable_q[l]};
        end
        if (pool_drop_valid_q[l] && pool_drop_client_q[l] == 5'(c)) begin
          dropped_sum[c] = dropped_sum[c] + 2'd1;
        end
        if (sync_lost_valid_q[l] && sync_lost_client_q[l] == 5'(c)) begin
          lost_any[c] = 1'b1;
        end
      end
    end
  end

  logic [3:0] header_increment [CLIENTS];
  logic [1:0] corrected_increment [CLIENTS];
  logic [1:0] uncorrectable_increment [CLIENTS];
  logic [1:0] dropped_increment [CLIENTS];

  always_ff @(posedge clk) begin
    slot_drop_increment <= slot_drop_q;
    for (int c = 0; c < CLIENTS; c++) begin
      header_increment[c]        <= header_sum[c];
      corrected_increment[c]     <= corrected_sum[c];
      uncorrectable_increment[c] <= uncorrectable_sum[c];
      dropped_increment[c]       <= dropped_sum[c];
    end
  end

  // status
  logic [CLIENTS-1:0] sync_view;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      sync_view[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (client_lane[c] == l[0] && in_sync_q[CLIENTS*l+c]) begin
          sync_view[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_sync  <= '0;
      stat_alarm <= '0;
    end else begin
      stat_sync <= client_enable & sync_view;
      for (int c = 0; c < CLIENTS; c++) begin
        stat_alarm[c] <= lost_any[c] || uncorrectable_sum[c] != 2'd0 || dropped_sum[c] != 2'd0;
      end
    end
  end

  // events since the read
  // the value returned is the count at ACCESS, and from then on the increments
  // of the addressed counter are summed here, capped where the counter
  // saturates, so a clear restarts the counter from this sum and no counter
  // needs a subtractor. The sum is selected from the event registers one
  // stage ahead so that it lines up with the counter's own increments.
  logic [3:0]  selected_sum;
  logic [3:0]  selected_increment;
  logic [15:0] residual;
  logic [16:0] residual_sum;
  logic        cap_active;

  always_comb begin
    selected_sum = 4'd0;
    if (is_counter) begin
      for (int l = 0; l < LANES; l++) begin
        case (counter_kind)
          2'd0: begin
            if (hdr_err_client_q[l] == counter_client) begin
              selected_sum = selected_sum + {1'b0, hdr_err_count_q[l]};
            end
          end
          2'd1: begin
            if (sb_valid_q[l] && sb_client_q[l] == counter_client) begin
              selected_sum = selected_sum + {3'd0, sb_corrected_q[l]};
            end
          end
          2'd2: begin
            if (sb_valid_q[l] && sb_client_q[l] == counter_client) begin
              selected_sum = selected_sum + {3'd0, sb_uncorrectable_q[l]};
            end
          end
          default: begin
            if (pool_drop_valid_q[l] && pool_drop_client_q[l] == counter_client) begin
              selected_sum = selected_sum + 4'd1;
            end
          end
        endcase
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (counter_kind == 2'd3 && counter_client == 5'(c) && buffer_drop_q[c]) begin
          selected_sum = selected_sum + 4'd1;
        end
      end
    end else if (is_lane_counter) begin
      for (int l = 0; l < LANES; l++) begin
        if (cmd_addr[6:0] == 7'(l) && slot_drop_q[l]) begin
          selected_sum = 4'd1;
        end
      end
    end
  end

  assign residual_sum = {1'b0, residual} + 17'(selected_increment);

  always_ff @(posedge clk) begin
    selected_increment <= selected_sum;
    if (state == DECODE) begin
      residual        <= 16'd0;
      cap_active <= 1'b0;
    end else begin
      cap_active <= 1'b1;
      if (cap_active && residual_sum > {1'b0, ~rdata}) begin
        residual <= ~rdata;
      end else begin
        residual <= residual_sum[15:0];
      end
    end
  end

  // counters
  logic               clear_go;
  logic [CLIENTS-1:0] clear_client;
  logic [3:0]         clear_kind;
  logic [LANES-1:0]   clear_lane;
  logic [15:0]        counter_value [CLIENTS][4];
  logic [15:0]        lane_drop_value [LANES];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    reg_counter #(
      .INCREMENT_BITS (4)
    ) u_header_errors (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .increment   (header_increment[c]),
      .clear       (clear_go && clear_client[c] && clear_kind[0]),
      .clear_base  (residual),
      .count       (counter_value[c][0])
    );

    reg_counter #(
      .INCREMENT_BITS (2)
    ) u_corrected (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .increment   (corrected_increment[c]),
      .clear       (clear_go && clear_client[c] && clear_kind[1]),
      .clear_base  (residual),
      .count       (counter_value[c][1])
    );

    reg_counter #(
      .INCREMENT_BITS (2)
    ) u_uncorrectable (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .increment   (uncorrectable_increment[c]),
      .clear       (clear_go && clear_client[c] && clear_kind[2]),
      .clear_base  (residual),
      .count       (counter_value[c][2])
    );

    reg_counter #(
      .INCREMENT_BITS (2)
    ) u_dropped (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .increment   (dropped_increment[c]),
      .clear       (clear_go && clear_client[c] && clear_kind[3]),
      .clear_base  (residual),
      .count       (counter_value[c][3])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    reg_counter #(
      .INCREMENT_BITS (1)
    ) u_slot_drops (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .increment   (slot_drop_increment[l]),
      .clear       (clear_go && clear_lane[l]),
      .clear_base  (residual),
      .count       (lane_drop_value[l])
    );
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    if (is_provision) begin
      read_value = provision_value;
    end else if (is_counter) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (counter_client == 5'(c)) begin
          read_value = counter_value[c][counter_kind];
        end
      end
    end else if (is_lanes) begin
      read_value = 16'(LANES);
    end else if (is_revision) begin
      read_value = REVISION;
    end else if (is_lane_counter) begin
      for (int l = 0; l < LANES; l++) begin
        if (cmd_addr[6:0] == 7'(l)) begin
          read_value = lane_drop_value[l];
        end
      end
    end
  end

  // access and handshake
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (state == ACCESS),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (cmd_write) begin
      rdata <= is_provision ? provision_value : 16'd0;
    end else begin
      rdata <= read_value;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      clear_client[c] <= !cmd_write && is_counter && counter_client == 5'(c);
    end
    for (int k = 0; k < 4; k++) begin
      clear_kind[k] <= counter_kind == 2'(k);
    end
    for (int l = 0; l < LANES; l++) begin
      clear_lane[l] <= !cmd_write && is_lane_counter && cmd_addr[6:0] == 7'(l);
    end
  end

  // a counter is cleared only if the ready flag of the reg_clk side was high
  // when req fell and one cycle later, because the flag (low in a reg_clk
  // reset and after an aborted request) crosses through its own synchronizer
  // and can arrive a cycle apart from req
  logic ready_at_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      ack            <= 1'b0;
      clear_go       <= 1'b0;
      ready_at_close <= 1'b0;
    end else begin
      clear_go <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync && reg_ready_sync) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= ACCESS;
        end

        ACCESS: begin
          state <= ACKNOWLEDGE;
          ack   <= 1'b1;
        end

        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state          <= CLOSE;
            ack            <= 1'b0;
            ready_at_close <= reg_ready_sync;
          end
        end

        default: begin
          state    <= IDLE;
          clear_go <= ready_at_close && reg_ready_sync;
        end
      endcase
    end
  end

endmodule
