// Four-phase request-acknowledge crossing from hclk to clk.
module ahb_crossing (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        h_open,
  input  logic        h_close,
  input  logic [13:0] h_addr,
  input  logic        h_write,
  input  logic [31:0] h_wdata,
  output logic        h_ack,
  output logic        h_core_ready,
  output logic [31:0] h_rdata,

  // CLK SIDE
  input  logic        clk,
  input  logic        crst_n,
  input  logic        c_released,
  output logic        c_valid,
  output logic        c_write,
  output logic [13:0] c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_done,
  input  logic [31:0] c_result
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  logic        request;
  logic [13:0] addr_h;
  logic        write_h;
  logic [31:0] wdata_h;

  logic        request_seen;
  logic        ready_echo;
  logic        echo_low;
  logic        echo_low_q;
  logic        armed;
  logic        dropped;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] result_c;
  state_t      state;

  // REQUEST
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request <= 1'b0;
    end else if (h_open) begin
      request <= 1'b1;
    end else if (h_close) begin
      request <= 1'b0;
    end
  end

  // HCLK PAYLOAD
  // No reset. These registers hold still through either reset until the next
  // request opens, to avoid changing under a core access in flight.
  always_ff @(posedge hclk) begin
    if (h_open) begin
      addr_h <= h_addr;
      write_h <= h_write;
      wdata_h <= h_wdata;
    end
  end

  // INTO HCLK
  // The synchronizers of the handshake levels have no reset. Each shows the
  // real level of the other side, to avoid mistaking a cleared synchronizer
  // for a fallen request or a dropped acknowledge.
  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(h_ack)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(h_core_ready)
  );

  // Loaded one cycle before the acknowledge rises and held until the next
  // access completes. A core reset leaves it alone.
  assign h_rdata = result_c;

  // INTO CLK
  sync_2ff #(
    .WIDTH(1)
  ) u_ready_echo_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(h_core_ready),
    .q(ready_echo)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // CLK SIDE HANDSHAKE
  // After a core reset a request is taken only once the hclk side has been
  // seen to know of the reset (its copy of the ready state echoed low) and
  // the request has then been seen low. A request that the hclk side opened
  // before or while the reset began, on a stale ready state, is never served.
  always_ff @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      state <= IDLE;
      echo_low <= 1'b0;
      echo_low_q <= 1'b0;
      armed <= 1'b0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      c_valid <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      c_valid <= 1'b0;
      core_ready <= armed & c_released;

      if (!ready_echo) begin
        echo_low <= 1'b1;
      end
      echo_low_q <= echo_low;

      // one cycle of margin between the two synchronizers
      if (echo_low_q && !request_seen) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen && armed) begin
            c_valid <= 1'b1;
            dropped <= 1'b0;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (c_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (dropped || !request_seen) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CLK PAYLOAD
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen && armed) begin
      c_addr <= addr_h;
      c_write <= write_h;
      c_wdata <= wdata_h;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (state == BUSY && c_done) begin
      result_c <= c_result;
    end
  end

endmodule
