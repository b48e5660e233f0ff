// Census sequencer of one slice.
module dwell_sequencer #(
  parameter logic [1:0]  SLICE = 2'd0,
  parameter logic [14:0] ACC_SHIFT_RESET = '0
) (
  input  logic        clk,
  input  logic        rst_n,

  // CENSUS CONTROL
  input  logic        start,
  output logic        busy,
  output logic        finishing,
  output logic        done,
  output logic [15:0] census_number,

  // DWELL SETTINGS
  input  logic [12:0] dwell_frames,
  input  logic [31:0] dwell_cycles,
  input  logic [15:0] silence,
  input  logic [10:0] lane_offset,
  input  logic [14:0] acc_shift,
  output logic [14:0] dwell_shift,          // as written to the slice: x^4 [14:10], x^2 [9:5], |x|^2 [4:0]

  // AHB ACCESS TO THE SLICE REGISTERS
  input  logic        ahb_req,
  input  logic        ahb_write,
  input  logic [5:0]  ahb_addr,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_gnt,
  output logic        ahb_rvalid,
  output logic [31:0] ahb_rdata,

  // SLICE REGISTER BUS
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,

  // SLICE PEAK STREAM
  input  logic        pk_valid,
  input  logic [2:0]  pk_carrier,
  input  logic [2:0]  pk_index,
  input  logic [31:0] pk_data,
  input  logic        pk_last,
  output logic        pk_ready,

  // RESULT TABLE AND PEAK LIST
  output logic        tbl_req,
  output logic        tbl_mem,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_gnt,

  // CLASSIFIER
  output logic        cls_req,
  input  logic        cls_done
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_EST_COMMAND,
    S_EST_WAIT,
    S_EST_POLL,
    S_EST_RESPONSE,
    S_GAIN,
    S_CONFIG,
    S_COLLECT,
    S_DWELL_WAIT,
    S_DWELL_POLL,
    S_DWELL_RESPONSE,
    S_FINAL,
    S_CLASSIFY,
    S_DONE
  } state_t;

  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_PEAK,
    STORE_COPY
  } store_t;

  localparam int FIFO_DEPTH = 4;
  localparam int PIPE = 5;

  state_t      state;
  logic [1:0]  mode;
  logic [4:0]  mode_shift;
  logic [2:0]  config_step;
  logic [3:0]  wait_count;
  logic [3:0]  gain_issued;
  logic [3:0]  gain_answered;
  logic [2:0]  final_carrier;
  logic        collected;

  // own register requests
  logic        own_req;
  logic        own_write;
  logic [5:0]  own_addr;
  logic [31:0] own_wdata;
  logic        own_gnt;
  logic        own_rvalid;
  logic        ahb_turn;

  logic [5:0]  config_addr;
  logic [31:0] config_wdata;

  // response tracking
  logic [PIPE-1:0] pipe_read;
  logic [PIPE-1:0] pipe_ahb;
  logic            rvalid_q;
  logic [31:0]     rdata_q;

  // peak stream input
  logic        pk_valid_q;
  logic [2:0]  pk_carrier_q;
  logic [2:0]  pk_index_q;
  logic [31:0] pk_data_q;
  logic        pk_last_q;
  logic        pk_taken_q;
  logic        push;
  logic        pop;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_carrier [FIFO_DEPTH];
  logic [2:0]  fifo_index [FIFO_DEPTH];
  logic [31:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [2:0]  head_carrier;
  logic [2:0]  head_index;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_copied;
  store_t      store;

  // per-carrier census state
  logic        status_valid;
  logic [2:0]  status_carrier;
  logic [14:0] status_data;
  logic [12:0] frames_fewest [8];
  logic [7:0]  saturated;
  logic [7:0]  ended_early;
  logic [3:0]  gain [8];

  // REGISTER BUS ARBITRATION
  // The sequencer and AHB alternate when both wait.
  assign own_gnt = own_req && (!ahb_req || !ahb_turn);
  assign ahb_gnt = ahb_req && (!own_req || ahb_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_turn <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      pipe_read <= '0;
      pipe_ahb <= '0;
    end else begin
      if (own_gnt) begin
        ahb_turn <= 1'b1;
      end else if (ahb_gnt) begin
        ahb_turn <= 1'b0;
      end

      cfg_valid <= own_gnt || ahb_gnt;
      if (own_gnt) begin
        cfg_write <= own_write;
        cfg_addr <= own_addr;
        cfg_wdata <= own_wdata;
      end else if (ahb_gnt) begin
        cfg_write <= ahb_write;
        cfg_addr <= ahb_addr;
        cfg_wdata <= ahb_wdata;
      end

      // request at the pins in cycle t, answer at the pins in t + 3,
      // registered here in t + 4
      pipe_read <= {pipe_read[PIPE-2:0], (own_gnt && !own_write) || (ahb_gnt && !ahb_write)};
      pipe_ahb <= {pipe_ahb[PIPE-2:0], ahb_gnt};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= cfg_rdata;
  end

  assign own_rvalid = rvalid_q && !pipe_ahb[PIPE-1];
  assign ahb_rvalid = rvalid_q && pipe_ahb[PIPE-1];
  assign ahb_rdata = rdata_q;

  // the slice answers every read, and only reads, three cycles later
  response_latency: assert property (@(posedge clk) disable iff (!rst_n)
    rvalid_q == pipe_read[PIPE-1]);

  // DWELL SETTINGS
  always_comb begin
    case (mode)
      2'd1: mode_shift = acc_shift[9:5];
      2'd2: mode_shift = acc_shift[14:10];
      default: mode_shift = acc_shift[4:0];
    endcase
  end

  always_comb begin
    case (config_step)
      3'd0: begin
        config_addr = 6'h01;
        config_wdata = {19'd0, dwell_frames};
      end
      3'd1: begin
        config_addr = 6'h02;
        config_wdata = dwell_cycles;
      end
      3'd2: begin
        config_addr = 6'h03;
        config_wdata = {16'd0, silence};
      end
      3'd3: begin
        config_addr = 6'h04;
        config_wdata = {21'd0, lane_offset};
      end
      3'd4: begin
        config_addr = 6'h05;
        config_wdata = {27'd0, mode_shift};
      end
      default: begin
        config_addr = 6'h00;
        config_wdata = {29'd0, mode, 1'b1};
      end
    endcase
  end

  // SHIFTS WRITTEN
  // The classifier takes back each dwell's shift, so it gets the value written
  // to the slice rather than the AHB register, which software may change
  // during a census.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_shift <= ACC_SHIFT_RESET;
    end else if (state == S_CONFIG && own_gnt && config_step == 3'd4) begin
      case (mode)
        2'd1: dwell_shift[9:5] <= own_wdata[4:0];
        2'd2: dwell_shift[14:10] <= own_wdata[4:0];
        default: dwell_shift[4:0] <= own_wdata[4:0];
      endcase
    end
  end

  // CENSUS STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      mode <= '0;
      config_step <= '0;
      wait_count <= '0;
      gain_issued <= '0;
      final_carrier <= '0;
      census_number <= '0;
      own_req <= 1'b0;
      own_write <= 1'b0;
      own_addr <= '0;
      own_wdata <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_EST_COMMAND;
          end
        end

        S_EST_COMMAND: begin
          if (!own_req) begin
            own_req <= 1'b1;
            own_write <= 1'b1;
            own_addr <= 6'h00;
            own_wdata <= 32'h0000_0008;
          end else if (own_gnt) begin
            own_req <= 1'b0;
            wait_count <= 4'd15;
            state <= S_EST_WAIT;
          end
        end

        S_EST_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= S_EST_POLL;
          end
        end

        S_EST_POLL: begin
          if (!own_req) begin
            own_req <= 1'b1;
            own_write <= 1'b0;
            own_addr <= 6'h00;
          end else if (own_gnt) begin
            own_req <= 1'b0;
            state <= S_EST_RESPONSE;
          end
        end

        S_EST_RESPONSE: begin
          if (own_rvalid) begin
            if (rdata_q[1]) begin
              wait_count <= 4'd15;
              state <= S_EST_WAIT;
            end else begin
              gain_issued <= '0;
              state <= S_GAIN;
            end
          end
        end

        S_GAIN: begin
          if (!own_req && !gain_issued[3]) begin
            own_req <= 1'b1;
            own_write <= 1'b0;
            own_addr <= {3'b001, gain_issued[2:0]};
          end else if (own_req && own_gnt) begin
            own_req <= 1'b0;
            gain_issued <= gain_issued + 4'd1;
          end
          if (gain_answered[3]) begin
            mode <= 2'd0;
            config_step <= '0;
            state <= S_CONFIG;
          end
        end

        S_CONFIG: begin
          if (!own_req) begin
            own_req <= 1'b1;
            own_write <= 1'b1;
            own_addr <= config_addr;
            own_wdata <= config_wdata;
          end else if (own_gnt) begin
            own_req <= 1'b0;
            if (config_step == 3'd5) begin
              state <= S_COLLECT;
            end else begin
              config_step <= config_step + 3'd1;
            end
          end
        end

        S_COLLECT: begin
          if (collected) begin
            wait_count <= 4'd15;
            state <= S_DWELL_WAIT;
          end
        end

        S_DWELL_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= S_DWELL_POLL;
          end
        end

        S_DWELL_POLL: begin
          if (!own_req) begin
            own_req <= 1'b1;
            own_write <= 1'b0;
            own_addr <= 6'h00;
          end else if (own_gnt) begin
            own_req <= 1'b0;
            state <= S_DWELL_RESPONSE;
          end
        end

        S_DWELL_RESPONSE: begin
          if (own_rvalid) begin
            if (rdata_q[0]) begin
              wait_count <= 4'd15;
              state <= S_DWELL_WAIT;
            end else if (mode == 2'd2) begin
              final_carrier <= '0;
              state <= S_FINAL;
            end else begin
              mode <= mode + 2'd1;
              config_step <= '0;
              state <= S_CONFIG;
            end
          end
        end

        S_FINAL: begin
          if (tbl_req && tbl_gnt) begin
            final_carrier <= final_carrier + 3'd1;
            if (final_carrier == 3'd7) begin
              state <= S_CLASSIFY;
            end
          end
        end

        S_CLASSIFY: begin
          if (cls_done) begin
            state <= S_DONE;
          end
        end

        S_DONE: begin
          census_number <= census_number + 16'd1;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);
  assign finishing = (state == S_FINAL) || (state == S_CLASSIFY) || (state == S_DONE);
  assign done = (state == S_DONE);
  assign cls_req = (state == S_CLASSIFY);

  // GAIN EXPONENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_answered <= '0;
      for (int c = 0; c < 8; c++) begin
        gain[c] <= '0;
      end
    end else if (state == S_EST_RESPONSE) begin
      gain_answered <= '0;
    end else if (state == S_GAIN && own_rvalid) begin
      gain[gain_answered[2:0]] <= rdata_q[3:0];
      gain_answered <= gain_answered + 4'd1;
    end
  end

  // PEAK STREAM INPUT
  // pk_ready is a flop, and a word at the pins moves when both were 1 there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid_q <= 1'b0;
      pk_taken_q <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      pk_valid_q <= pk_valid;
      pk_taken_q <= pk_ready;
      pk_ready <= ({1'b0, fifo_count_next} + {3'd0, pk_ready}) < 4'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    pk_carrier_q <= pk_carrier;
    pk_index_q <= pk_index;
    pk_data_q <= pk_data;
    pk_last_q <= pk_last;
  end

  assign push = pk_valid_q && pk_taken_q;
  assign fifo_count_next = fifo_count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_carrier[write_pointer] <= pk_carrier_q;
      fifo_index[write_pointer] <= pk_index_q;
      fifo_data[write_pointer] <= pk_data_q;
      fifo_last[write_pointer] <= pk_last_q;
    end
  end

  assign head_carrier = fifo_carrier[read_pointer];
  assign head_index = fifo_index[read_pointer];
  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];

  // TABLE WRITES
  // Each peak word goes to the peak list. Index 0 and 1 also go to the
  // result table at word 2 * MODE + index. Index 2 of the |x|^2 dwell also
  // goes to peak list word 6, which no later dwell writes, so that its
  // highest-ranked line stays readable after the census.
  assign head_copied = (head_index <= 3'd1) || (mode == 2'd0 && head_index == 3'd2);

  assign pop = (store == STORE_PEAK && tbl_gnt && !head_copied)
            || (store == STORE_COPY && tbl_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= STORE_IDLE;
      collected <= 1'b0;
      tbl_req <= 1'b0;
      tbl_mem <= 1'b0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      if (state == S_CONFIG) begin
        collected <= 1'b0;
      end else if (pop && head_last) begin
        collected <= 1'b1;
      end

      case (store)
        STORE_IDLE: begin
          if (tbl_req) begin
            if (tbl_gnt) begin
              tbl_req <= 1'b0;
            end
          end else if (state == S_COLLECT && fifo_count != 3'd0) begin
            tbl_req <= 1'b1;
            tbl_mem <= 1'b1;
            tbl_addr <= {SLICE, head_carrier, head_index};
            tbl_wdata <= head_data;
            store <= STORE_PEAK;
          end else if (state == S_FINAL) begin
            tbl_req <= 1'b1;
            tbl_mem <= 1'b0;
            tbl_addr <= {SLICE, final_carrier, 3'd6};
            tbl_wdata <= {12'd0,
                          gain[final_carrier],
                          1'b0,
                          ended_early[final_carrier],
                          saturated[final_carrier],
                          frames_fewest[final_carrier]};
          end
        end

        STORE_PEAK: begin
          if (tbl_gnt) begin
            if (head_index <= 3'd1) begin
              tbl_mem <= 1'b0;
              tbl_addr <= {SLICE, head_carrier, mode, head_index[0]};
              store <= STORE_COPY;
            end else if (head_copied) begin
              tbl_addr <= {SLICE, head_carrier, 3'd6};
              store <= STORE_COPY;
            end else begin
              tbl_req <= 1'b0;
              store <= STORE_IDLE;
            end
          end
        end

        STORE_COPY: begin
          if (tbl_gnt) begin
            tbl_req <= 1'b0;
            store <= STORE_IDLE;
          end
        end

        default: begin
          store <= STORE_IDLE;
        end
      endcase
    end
  end

  assign tbl_write = 1'b1;

  // CARRIER STATUS
  // The status word is taken a cycle after its pop. The final writes follow
  // a STATUS poll much later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= pop && head_index == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    status_carrier <= head_carrier;
    status_data <= head_data[14:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        frames_fewest[c] <= '0;
        saturated[c] <= 1'b0;
        ended_early[c] <= 1'b0;
      end
    end else if (status_valid) begin
      if (mode == 2'd0 || status_data[12:0] < frames_fewest[status_carrier]) begin
        frames_fewest[status_carrier] <= status_data[12:0];
      end
      saturated[status_carrier] <= status_data[13] || (mode != 2'd0 && saturated[status_carrier]);
      ended_early[status_carrier] <= status_data[14] || (mode != 2'd0 && ended_early[status_carrier]);
    end
  end

endmodule
