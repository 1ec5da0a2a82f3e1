module mgmt_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [9:0]  mgmt_addr,
  input  logic [15:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [15:0] mgmt_rdata,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [15:0] req_wdata,
  output logic        reg_ready,
  input  logic        core_ack,
  input  logic [15:0] core_rdata,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    HOLD,
    ABORT
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       ack_first;
  logic   req_in;
  logic   ack_sync;
  logic   core_ready_sync;

  // crossings from core_clk
  sync_cell #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk),
    .d   ({core_ack, core_ready}),
    .q   ({ack_sync, core_ready_sync})
  );

  // request inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= mgmt_req;
    end
  end

  // the command is frozen while a request is in flight, because the core
  // side samples it as held data qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      req_write <= mgmt_write;
      req_addr  <= mgmt_addr;
      req_wdata <= mgmt_wdata;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      req        <= 1'b0;
      reg_ready  <= 1'b0;
      wait_count <= 2'd0;
      ack_first  <= 1'b0;
      mgmt_ack   <= 1'b0;
      mgmt_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          reg_ready <= 1'b1;
          if (req_in && core_ready_sync && !ack_sync) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end

        // a core reset drops the request in flight; it is sent again once
        // the core side is ready if the requester still holds mgmt_req
        REQUEST: begin
          if (!core_ready_sync) begin
            state <= IDLE;
            req   <= 1'b0;
          end else if (!req_in) begin
            state      <= ABORT;
            reg_ready  <= 1'b0;
            wait_count <= 2'd0;
          end else if (ack_sync) begin
            state      <= ACKNOWLEDGE;
            mgmt_ack   <= 1'b1;
            mgmt_rdata <= core_rdata;
            ack_first  <= 1'b1;
          end
        end

        // a value counts as delivered once mgmt_req was still high at the
        // edge that raised mgmt_ack; a drop seen earlier, usually from the
        // requester's own reset, takes the abort path and the counter keeps it
        ACKNOWLEDGE: begin
          ack_first <= 1'b0;
          if (!core_ready_sync) begin
            mgmt_ack <= 1'b0;
            req      <= 1'b0;
            if (req_in) begin
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end else if (!req_in && ack_first) begin
            state      <= ABORT;
            mgmt_ack   <= 1'b0;
            reg_ready  <= 1'b0;
            wait_count <= 2'd0;
          end else if (!req_in) begin
            req <= 1'b0;
            if (!ack_sync) begin
              mgmt_ack <= 1'b0;
              state    <= IDLE;
            end
          end
        end

        // the requester let go before the acknowledge: the ready flag falls a
        // cycle ahead of req and stays low until the core side has closed the
        // access, so a counter read that was never delivered is not cleared
        ABORT: begin
          req <= 1'b0;
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end else if (!ack_sync) begin
            state <= IDLE;
          end
        end

        // acknowledge lost to a core reset: wait for the requester to let go
        default: begin
          if (!req_in) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
