// Bin-power accumulator and peak search of a slice.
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
  logic [LANES-1:0]            head_valid;
  logic [LANES-1:0]            head_select;
  logic [LANES-1:0][1:0][8:0]  entry_addr;
  logic [LANES-1:0][1:0][63:0] entry_power;
  logic [LANES-1:0]            head_last;
  logic [LANES-1:0]            queue_empty;
  logic [LANES-1:0]            lane_grant;
  logic [LANES-1:0]            next_request;
  logic [LANES-1:0]            next_grant;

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
      .head_select(head_select[lane]),
      .entry_addr(entry_addr[lane]),
      .entry_power(entry_power[lane]),
      .head_last(head_last[lane]),
      .pop(lane_grant[lane]),
      .next_request(next_request[lane]),
      .next_grant(next_grant[lane]),
      .empty(queue_empty[lane])
    );
  end

  // PEAK SEARCH REQUESTS AND RESULTS
  logic [1:0]  peak_request;
  logic [8:0]  peak_addr;
  logic        peak_zero;
  logic        peak_grant;
  logic        result_valid;
  logic        result_bank;
  logic [8:0]  result_addr;
  logic        result_zero;
  logic [63:0] result_data;

  // ARBITER AND READ-ADD-WRITE PIPELINE
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [1:0][63:0] bank_rdata;
  logic             sat_set;
  logic [2:0]       sat_carrier;
  logic             done;
  logic [2:0]       done_carrier;
  logic             pipe_busy;

  acc_bank_arbiter #(
    .LANES(LANES)
  ) u_arbiter (
    .clk(acc_clk),
    .rst_n(rst_n),
    .slot_bank(phase),
    .clear_busy(clear_busy),
    .lane_request(head_valid),
    .peak_request(peak_request),
    .next_request(next_request),
    .lane_grant(lane_grant),
    .peak_grant(peak_grant),
    .next_grant(next_grant)
  );

  acc_bank_pipe #(
    .LANES(LANES)
  ) u_pipe (
    .clk(acc_clk),
    .rst_n(rst_n),
    .slot_bank(phase),
    .clear_busy(clear_busy),
    .clear_addr(clear_addr),
    .acc_shift(acc_shift),
    .lane_grant(lane_grant),
    .lane_select(head_select),
    .lane_addr(entry_addr),
    .lane_power(entry_power),
    .lane_last(head_last),
    .peak_grant(peak_grant),
    .peak_addr(peak_addr),
    .peak_zero(peak_zero),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_addr(result_addr),
    .result_zero(result_zero),
    .result_data(result_data),
    .sat_set(sat_set),
    .sat_carrier(sat_carrier),
    .done(done),
    .done_carrier(done_carrier),
    .busy(pipe_busy)
  );

  // BANKS
  sram_512x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0] && rst_n),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  sram_512x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1] && rst_n),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  // PEAK SEARCH
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_carrier;
  logic [2:0]  word_index;
  logic [31:0] word_data;
  logic        word_last;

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
    .grant_bank(phase),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_addr(result_addr),
    .result_zero(result_zero),
    .result_data(result_data),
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
  assign acc_active = !rst_n || clear_busy || (|fp_valid) || !(&queue_empty) || pipe_busy || (|peak_request);
  assign peak_active = !rst_n || peak_start || peak_busy;

  // FRAME END AND SATURATION FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_carrier <= 3'd0;
    end else begin
      frame_done <= done;
      if (done) begin
        frame_carrier <= done_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat <= 8'd0;
    end else begin
      for (int carrier = 0; carrier < 8; carrier++) begin
        if (sat_set && sat_carrier == 3'(carrier)) begin
          sat[carrier] <= 1'b1;
        end else if (dwell_start) begin
          sat[carrier] <= 1'b0;
        end
      end
    end
  end

endmodule
