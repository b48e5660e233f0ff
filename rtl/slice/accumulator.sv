// Bin-power accumulator of a slice: two banks, lane queues, peak search and peak stream.
module accumulator
  import uvira_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       fp_valid,
  output logic [LANES-1:0]       fp_ready,
  input  logic [LANES-1:0][2:0]  fp_carrier,
  input  logic [LANES-1:0][6:0]  fp_pair,
  input  logic [LANES-1:0][63:0] fp_power,
  input  logic [LANES-1:0]       fp_last,
  input  logic [4:0]             acc_shift,
  input  logic [1:0]             mode,
  input  logic                   dwell_start,
  input  logic                   dwell_short,
  input  logic [103:0]           frames,
  input  logic                   peak_start,
  output logic                   peak_busy,
  output logic                   peak_done,
  output logic                   clear_busy,
  output logic                   frame_done,
  output logic [2:0]             frame_carrier,
  output logic [7:0]             sat,
  output logic                   pk_valid,
  input  logic                   pk_ready,
  output logic [2:0]             pk_carrier,
  output logic [2:0]             pk_index,
  output logic [31:0]            pk_data,
  output logic                   pk_last
);

  // CLOCK GATES
  logic acc_clk;
  logic peak_clk;
  logic acc_active;
  logic peak_active;

  clock_gate u_gate_acc (
    .clk(clk),
    .enable(acc_active),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  clock_gate u_gate_peak (
    .clk(clk),
    .enable(peak_active),
    .scan_en(scan_en),
    .gclk(peak_clk)
  );

  // BANK PHASE
  // Bank 0 arbitrates and writes in phase 0 cycles and reads in phase 1; bank 1 the reverse.
  logic phase;

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // POST-RESET CLEAR
  logic [8:0] clear_addr;

  acc_clear u_clear (
    .clk(acc_clk),
    .rst_n(rst_n),
    .clear_busy(clear_busy),
    .clear_addr(clear_addr)
  );

  // LANE QUEUES
  // Each queue offers its oldest word for the bank that arbitrates in this cycle.
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][8:0]  head_addr;
  logic [LANES-1:0][63:0] head_power;
  logic [LANES-1:0]       head_last;
  logic [LANES-1:0]       queue_empty;
  logic [LANES-1:0]       pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    acc_lane_queue u_queue (
      .clk(acc_clk),
      .rst_n(rst_n),
      .hold(clear_busy),
      .slot_bank(phase),
      .in_valid(fp_valid[lane]),
      .in_ready(fp_ready[lane]),
      .in_carrier(fp_carrier[lane]),
      .in_pair(fp_pair[lane]),
      .in_power(fp_power[lane]),
      .in_last(fp_last[lane]),
      .head_valid(head_valid[lane]),
      .head_addr(head_addr[lane]),
      .head_power(head_power[lane]),
      .head_last(head_last[lane]),
      .pop(pop[lane]),
      .empty(queue_empty[lane])
    );
  end

  // PEAK SEARCH REQUESTS AND RESULTS
  logic [1:0]      peak_request;
  logic [8:0]      peak_addr;
  logic            peak_zero;
  logic [1:0]      peak_grant;
  logic [1:0]      result_valid;
  logic [1:0][8:0] result_addr;
  logic [1:0]      result_zero;
  logic [1:0][63:0] result_data;

  // BANK ARBITERS AND PIPELINES
  logic [1:0][LANES-1:0] lane_request;
  logic [1:0][LANES-1:0] lane_grant;
  logic [1:0]            slot;
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][8:0]       bank_addr;
  logic [1:0][63:0]      bank_wdata;
  logic [1:0][63:0]      bank_rdata;
  logic [1:0]            sat_set;
  logic [1:0][2:0]       sat_carrier;
  logic [1:0]            done;
  logic [1:0][2:0]       done_carrier;
  logic [1:0]            pipe_busy;

  assign slot[0] = !phase;
  assign slot[1] = phase;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign lane_request[bank] = head_valid;

    acc_bank_arbiter #(
      .LANES(LANES)
    ) u_arbiter (
      .clk(acc_clk),
      .rst_n(rst_n),
      .slot(slot[bank]),
      .clear_busy(clear_busy),
      .lane_request(lane_request[bank]),
      .peak_request(peak_request[bank]),
      .lane_grant(lane_grant[bank]),
      .peak_grant(peak_grant[bank])
    );

    acc_bank_pipe #(
      .LANES(LANES)
    ) u_pipe (
      .clk(acc_clk),
      .rst_n(rst_n),
      .slot(slot[bank]),
      .clear_busy(clear_busy),
      .clear_addr(clear_addr),
      .acc_shift(acc_shift),
      .lane_grant(lane_grant[bank]),
      .lane_addr(head_addr),
      .lane_power(head_power),
      .lane_last(head_last),
      .peak_grant(peak_grant[bank]),
      .peak_addr(peak_addr),
      .peak_zero(peak_zero),
      .bank_enable(bank_enable[bank]),
      .bank_write(bank_write[bank]),
      .bank_addr(bank_addr[bank]),
      .bank_wdata(bank_wdata[bank]),
      .bank_rdata(bank_rdata[bank]),
      .result_valid(result_valid[bank]),
      .result_addr(result_addr[bank]),
      .result_zero(result_zero[bank]),
      .result_data(result_data[bank]),
      .sat_set(sat_set[bank]),
      .sat_carrier(sat_carrier[bank]),
      .done(done[bank]),
      .done_carrier(done_carrier[bank]),
      .busy(pipe_busy[bank])
    );
  end

  assign pop = lane_grant[0] | lane_grant[1];

  // BANKS
  sram_512x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0] && rst_n),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1] && rst_n),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  // PEAK SEARCH
  // The banks compute in opposite phases, so at most one result arrives per cycle.
  logic        any_result;
  logic        any_result_bank;
  logic [8:0]  any_result_addr;
  logic        any_result_zero;
  logic [63:0] any_result_data;
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_carrier;
  logic [2:0]  word_index;
  logic [31:0] word_data;
  logic        word_last;

  assign any_result = result_valid[0] || result_valid[1];
  assign any_result_bank = result_valid[1];
  assign any_result_addr = result_valid[1] ? result_addr[1] : result_addr[0];
  assign any_result_zero = result_valid[1] ? result_zero[1] : result_zero[0];
  assign any_result_data = result_valid[1] ? result_data[1] : result_data[0];

  peak_search u_peak (
    .clk(peak_clk),
    .rst_n(rst_n),
    .peak_start(peak_start),
    .mode(mode),
    .clear_busy(clear_busy),
    .sat(sat),
    .dwell_short(dwell_short),
    .frames(frames),
    .request_valid(peak_request),
    .request_addr(peak_addr),
    .request_zero(peak_zero),
    .grant(peak_grant),
    .result_valid(any_result),
    .result_bank(any_result_bank),
    .result_addr(any_result_addr),
    .result_zero(any_result_zero),
    .result_data(any_result_data),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .out_carrier(word_carrier),
    .out_index(word_index),
    .out_data(word_data),
    .out_last(word_last),
    .peak_done(peak_done),
    .busy(peak_busy)
  );

  peak_out u_peak_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(word_valid),
    .in_ready(word_ready),
    .in_carrier(word_carrier),
    .in_index(word_index),
    .in_data(word_data),
    .in_last(word_last),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_carrier(pk_carrier),
    .pk_index(pk_index),
    .pk_data(pk_data),
    .pk_last(pk_last),
    .peak_done(peak_done)
  );

  // GATE ENABLES, OPEN DURING RESET
  assign acc_active = !rst_n || clear_busy || (|fp_valid) || !(&queue_empty) || (|pipe_busy) || (|peak_request);
  assign peak_active = !rst_n || peak_start || peak_busy;

  // FRAME END AND SATURATION FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_carrier <= 3'd0;
    end else begin
      frame_done <= done[0] || done[1];
      if (done[1]) begin
        frame_carrier <= done_carrier[1];
      end else if (done[0]) begin
        frame_carrier <= done_carrier[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat <= 8'd0;
    end else begin
      for (int carrier = 0; carrier < 8; carrier++) begin
        if ((sat_set[0] && sat_carrier[0] == 3'(carrier)) || (sat_set[1] && sat_carrier[1] == 3'(carrier))) begin
          sat[carrier] <= 1'b1;
        end else if (dwell_start) begin
          sat[carrier] <= 1'b0;
        end
      end
    end
  end

endmodule
