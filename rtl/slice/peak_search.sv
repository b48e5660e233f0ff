// Peak search: reads and clears the banks a carrier pair at a time and keeps four lines per carrier.
module peak_search (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             peak_start,
  input  logic [1:0]       mode,
  input  logic             clear_busy,
  input  logic [7:0]       sat,
  input  logic             dwell_short,
  input  logic [103:0]     frames,
  output logic [1:0]       request_valid,
  output logic [1:0][8:0]  request_addr,
  output logic             request_zero,
  input  logic [1:0]       grant,
  input  logic             result_valid,
  input  logic [6:0]       result_addr,
  input  logic             result_zero,
  input  logic [63:0]      result_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [2:0]       out_carrier,
  output logic [2:0]       out_index,
  output logic [31:0]      out_data,
  output logic             out_last,
  input  logic             peak_done,
  output logic             busy
);

  import uvira_pkg::*;

  // The two carriers of a pair differ only in bit 0, so their words of one
  // pair index always sit in different banks and one step reads both banks.
  localparam logic [7:0] STEPS = 8'd130;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SCAN,
    DRAIN,
    OUTPUT,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] pair;
  logic       env_mode;
  logic       scan_enter;
  logic       pair_end;

  // OUTPUT COUNTERS
  logic       out_half;
  logic [2:0] out_word;
  logic       word_valid;
  logic       load_word;

  // STEP COUNTERS
  logic [7:0] issue_step;
  logic [7:0] test_step;
  logic       inserted_low;
  logic       inserted_high;

  assign load_word = (state == OUTPUT) && (!word_valid || out_ready);
  assign pair_end = load_word && (out_word == 3'd5) && out_half;

  // SEQUENCE
  always_comb begin
    scan_enter = 1'b0;
    if (state == WAIT && !clear_busy) begin
      scan_enter = 1'b1;
    end
    if (pair_end && pair != 2'd3) begin
      scan_enter = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pair <= 2'd0;
      env_mode <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if (peak_start) begin
            state <= WAIT;
            env_mode <= (mode != MODE_SQ) && (mode != MODE_QUAD);
          end
        end
        WAIT: begin
          if (scan_enter) begin
            state <= SCAN;
            pair <= 2'd0;
          end
        end
        SCAN: begin
          if (issue_step == STEPS && request_valid == 2'b00) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (test_step == STEPS && !inserted_low && !inserted_high) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (pair_end) begin
            if (pair == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= SCAN;
              pair <= pair + 2'd1;
            end
          end
        end
        FINISH: begin
          if (peak_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // READ REQUESTS, ONE STEP TO BOTH BANKS
  logic [6:0] issue_word;
  logic       issue_parity;
  logic       slots_free;
  logic       issue_load;

  assign issue_word = issue_step[7] ? {6'd0, issue_step[0]} : issue_step[6:0];
  assign issue_parity = (^pair) ^ (^issue_word);
  assign slots_free = (!request_valid[0] || grant[0]) && (!request_valid[1] || grant[1]);
  assign issue_load = (state == SCAN) && slots_free && (issue_step != STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 2'b00;
      issue_step <= 8'd0;
    end else if (scan_enter) begin
      request_valid <= 2'b00;
      issue_step <= 8'd0;
    end else if (issue_load) begin
      request_valid <= 2'b11;
      issue_step <= issue_step + 8'd1;
    end else begin
      request_valid <= request_valid & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      request_addr[0] <= {pair, issue_parity, issue_word[6:1]};
      request_addr[1] <= {pair, !issue_parity, issue_word[6:1]};
      request_zero <= (issue_step >= 8'd2);
    end
  end

  // STAGING OF ONE STEP'S TWO WORDS
  // Pairs 0 and 1 come back as steps 128 and 129 with their halves swapped,
  // so the low stream continues into bins 128, 129 and the high one into 0, 1.
  logic [1:0]       stage_valid;
  logic [1:0][63:0] stage_data;
  logic             test_go;
  logic             result_swap;
  logic [1:0]       arrive;

  assign test_go = (stage_valid == 2'b11);
  assign result_swap = result_zero && (result_addr[5:0] == 6'd0);
  assign arrive[0] = result_valid && !result_addr[6];
  assign arrive[1] = result_valid && result_addr[6];

  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= arrive | (stage_valid & {2{!test_go}});
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (arrive[half]) begin
        if (result_swap) begin
          stage_data[half] <= {result_data[31:0], result_data[63:32]};
        end else begin
          stage_data[half] <= result_data;
        end
      end
    end
  end

  // LOCAL MAXIMUM TESTS, TWO CARRIERS BY TWO STREAMS
  logic [1:0][1:0][31:0] window_before;
  logic [1:0][1:0][31:0] window_centre;
  logic [1:0][1:0]       key_valid;
  logic [1:0][1:0][40:0] key;
  logic [1:0][1:0]       key_valid_q;
  logic [1:0][1:0][40:0] key_q;
  logic [7:0]            test_bin;
  logic                  low_enable;
  logic                  high_enable;

  assign test_bin = test_step - 8'd1;
  assign low_enable = (test_step >= 8'd2) && (!env_mode || test_step <= 8'd128);
  assign high_enable = (test_step >= 8'd2) && !env_mode;

  for (genvar half = 0; half < 2; half++) begin : gen_carrier
    peak_local_max u_low (
      .enable(low_enable),
      .left_value(window_before[half][0]),
      .centre_value(window_centre[half][0]),
      .right_value(stage_data[half][31:0]),
      .bin(test_bin),
      .key_valid(key_valid[half][0]),
      .key(key[half][0])
    );

    peak_local_max u_high (
      .enable(high_enable),
      .left_value(window_before[half][1]),
      .centre_value(window_centre[half][1]),
      .right_value(stage_data[half][63:32]),
      .bin(test_bin ^ 8'h80),
      .key_valid(key_valid[half][1]),
      .key(key[half][1])
    );
  end

  always_ff @(posedge clk) begin
    if (test_go) begin
      key_valid_q <= key_valid;
      key_q <= key;
      window_before <= window_centre;
      for (int half = 0; half < 2; half++) begin
        window_centre[half][0] <= stage_data[half][31:0];
        window_centre[half][1] <= stage_data[half][63:32];
      end
    end
  end

  // BIN-0 POWER, FROM THE CLEARING READ OF PAIR 0
  logic [1:0][31:0] bin0;

  always_ff @(posedge clk) begin
    if (test_go && test_step == 8'd128) begin
      bin0[0] <= stage_data[0][63:32];
      bin0[1] <= stage_data[1][63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      test_step <= 8'd0;
      inserted_low <= 1'b0;
      inserted_high <= 1'b0;
    end else begin
      if (test_go) begin
        test_step <= test_step + 8'd1;
      end
      inserted_low <= test_go;
      inserted_high <= inserted_low;
    end
  end

  // TOP FOUR PER CARRIER: LOW STREAM FIRST, HIGH STREAM NEXT CYCLE
  logic [1:0][3:0][40:0] entry;

  for (genvar half = 0; half < 2; half++) begin : gen_list
    logic        insert;
    logic [40:0] insert_key;

    assign insert = (inserted_low && key_valid_q[half][0]) || (inserted_high && key_valid_q[half][1]);
    assign insert_key = inserted_low ? key_q[half][0] : key_q[half][1];

    peak_top4 u_list (
      .clk(clk),
      .rst_n(rst_n),
      .clear(scan_enter),
      .insert(insert),
      .key(insert_key),
      .entry(entry[half])
    );
  end

  // WORD SELECTION
  logic [2:0]  carrier;
  logic [12:0] frames_carrier;
  logic        has_frames;
  logic [40:0] line;
  logic [32:0] select_value;
  logic [7:0]  select_bin;
  logic        select_raw;

  assign carrier = {pair, out_half};
  assign frames_carrier = frames[13 * carrier +: 13];
  assign has_frames = (frames_carrier != 13'd0);
  assign line = entry[out_half][2'(out_word - 3'd1)];

  always_comb begin
    select_value = 33'd0;
    select_bin = 8'd0;
    select_raw = 1'b0;
    if (out_word == 3'd5) begin
      select_raw = 1'b1;
      select_value = {18'd0, dwell_short, sat[carrier], frames_carrier};
    end else if (out_word == 3'd0) begin
      if (has_frames) begin
        select_value = {1'b0, bin0[out_half]};
      end
    end else if (has_frames && line != 41'd0) begin
      select_value = line[40:8];
      select_bin = ~line[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      out_half <= 1'b0;
      out_word <= 3'd0;
    end else if (load_word) begin
      if (out_word == 3'd5) begin
        out_word <= 3'd0;
        out_half <= !out_half;
      end else begin
        out_word <= out_word + 3'd1;
      end
    end
  end

  // OUTPUT WORD REGISTER
  logic [32:0] word_value;
  logic [7:0]  word_bin;
  logic        word_raw;
  logic [23:0] word_float;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!word_valid || out_ready) begin
      word_valid <= load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      word_value <= select_value;
      word_bin <= select_bin;
      word_raw <= select_raw;
      out_carrier <= carrier;
      out_index <= out_word;
      out_last <= (carrier == 3'd7) && (out_word == 3'd5);
    end
  end

  peak_float24 u_float (
    .value(word_value),
    .word(word_float)
  );

  assign out_valid = word_valid;
  assign out_data = word_raw ? word_value[31:0] : {word_bin, word_float};

endmodule
