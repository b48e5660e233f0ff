// Peak search over the accumulator banks, four lines per carrier.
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
  output logic [8:0]       request_addr,
  output logic             request_zero,
  input  logic             grant,
  input  logic             grant_bank,
  input  logic             result_valid,
  input  logic             result_bank,
  input  logic [8:0]       result_addr,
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

  // Words 2j and 2j+1 of a carrier differ in one address bit. They sit at
  // bank address {carrier, j} of different banks, and one group of two reads
  // uses both banks. Groups 0 to 63 read j = 0 to 63, and group 64 reads j = 0
  // again to close the circle of bins.
  localparam logic [6:0] GROUPS = 7'd65;
  localparam logic [6:0] LAST_GROUP = 7'd64;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SCAN,
    DRAIN,
    OUTPUT,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] carrier;
  logic       env_mode;
  logic       scan_enter;
  logic       carrier_end;

  // OUTPUT COUNTER
  logic [2:0] out_word;
  logic       word_valid;
  logic       load_word;

  // GROUP COUNTERS AND TEST STEPS
  logic [6:0] issue_group;
  logic [6:0] test_group;
  logic       test_high;
  logic       key_valid_q;

  assign load_word = (state == OUTPUT) && (!word_valid || out_ready);
  assign carrier_end = load_word && (out_word == 3'd5);

  // SEQUENCE
  always_comb begin
    scan_enter = 1'b0;
    if (state == WAIT && !clear_busy) begin
      scan_enter = 1'b1;
    end
    if (carrier_end && carrier != 3'd7) begin
      scan_enter = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      carrier <= 3'd0;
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
            carrier <= 3'd0;
          end
        end
        SCAN: begin
          if (issue_group == GROUPS && request_valid == 2'b00) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (test_group == GROUPS && !test_high && !key_valid_q) begin
            state <= OUTPUT;
          end
        end
        OUTPUT: begin
          if (carrier_end) begin
            if (carrier == 3'd7) begin
              state <= FINISH;
            end else begin
              state <= SCAN;
              carrier <= carrier + 3'd1;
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

  // READ REQUESTS, ONE GROUP TO BOTH BANKS
  // A group is issued one cycle after both reads of the previous group were
  // granted, so its first word arrives only after the previous group's high
  // bins have been tested.
  logic [1:0] granted;
  logic       issue_load;

  assign granted[0] = grant && !grant_bank;
  assign granted[1] = grant && grant_bank;
  assign issue_load = (state == SCAN) && (request_valid == 2'b00) && (issue_group != GROUPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 2'b00;
      issue_group <= 7'd0;
    end else if (scan_enter) begin
      request_valid <= 2'b00;
      issue_group <= 7'd0;
    end else if (issue_load) begin
      request_valid <= 2'b11;
      issue_group <= issue_group + 7'd1;
    end else begin
      request_valid <= request_valid & ~granted;
    end
  end

  // The group in flight is the one before the issue count; group 64 wraps to j = 0.
  logic [6:0] request_group;

  assign request_group = issue_group - 7'd1;
  assign request_addr = {carrier, request_group[5:0]};
  assign request_zero = (request_group != 7'd0);

  // STAGING OF ONE GROUP'S TWO WORDS
  // Group 64 returns words 0 and 1 with their halves swapped. The low stream
  // then runs on into bins 128 and 129 and the high stream into 0 and 1.
  // The low halves are tested first. The high halves then move down and are
  // tested in the next cycle by the same unit.
  logic [1:0]       stage_valid;
  logic [1:0][63:0] stage_data;
  logic             test_low;
  logic             test;
  logic             result_odd;
  logic             result_swap;

  assign test_low = (stage_valid == 2'b11) && !test_high;
  assign test = test_low || test_high;
  assign result_odd = result_bank ^ (^result_addr);
  assign result_swap = result_zero && (result_addr[5:0] == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      stage_valid <= 2'b00;
      test_high <= 1'b0;
    end else begin
      stage_valid[0] <= (result_valid && !result_odd) || (stage_valid[0] && !test_high);
      stage_valid[1] <= (result_valid && result_odd) || (stage_valid[1] && !test_high);
      test_high <= test_low;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 2; word++) begin
      if (result_valid && result_odd == 1'(word)) begin
        if (result_swap) begin
          stage_data[word] <= {result_data[31:0], result_data[63:32]};
        end else begin
          stage_data[word] <= result_data;
        end
      end else if (test_low) begin
        stage_data[word][31:0] <= stage_data[word][63:32];
      end
    end
  end

  // LOCAL MAXIMUM TESTS OF BINS 2j-1 AND 2j, LOW STREAM THEN HIGH STREAM
  // The window holds bins 2j-2 and 2j-1 of the stream under test and, behind
  // it, those of the other stream.
  // In MODE_ENV only the low stream holds candidates, and the rank needs the
  // bins two away. The window then moves only with the low stream, so it
  // holds bins 2j-4 and 2j-3 and, behind it, 2j-2 and 2j-1, and the test is
  // of bins 2j-2 and 2j-1. The high test of the last group still moves it, so
  // that bins 0 and 1 end up behind the window as in the other modes.
  logic [31:0] window_earlier;
  logic [31:0] window_first;
  logic        window_rises;
  logic [31:0] next_earlier;
  logic [31:0] next_first;
  logic        next_rises;
  logic        later_rises;
  logic        key_valid;
  logic [73:0] key;
  logic [73:0] key_q;
  logic [7:0]  low_bin;
  logic        enable_first;
  logic        enable_second;
  logic        window_move;
  logic [31:0] pair_earlier;
  logic [31:0] pair_first;
  logic [31:0] pair_second;
  logic [31:0] pair_later;
  logic        pair_rises;
  logic [7:0]  pair_bin;

  // MODE_ENV CANDIDATES K = 2..127
  assign low_bin = {test_group, 1'b0} - 8'd1;
  assign enable_first = env_mode ? (!test_high && test_group > 7'd1) : (test_group != 7'd0);
  assign enable_second = enable_first;
  assign window_move = test && !(env_mode && test_high && test_group != LAST_GROUP);

  always_comb begin
    if (env_mode) begin
      pair_earlier = window_first;
      pair_first = next_earlier;
      pair_second = next_first;
      pair_later = stage_data[0][31:0];
      pair_rises = next_rises;
      pair_bin = low_bin - 8'd1;
    end else begin
      pair_earlier = window_earlier;
      pair_first = window_first;
      pair_second = stage_data[0][31:0];
      pair_later = stage_data[1][31:0];
      pair_rises = window_rises;
      pair_bin = test_high ? (low_bin ^ 8'h80) : low_bin;
    end
  end

  // MIRROR BACKGROUND AT K = 127
  // In MODE_ENV the last group tests bins 126 and 127, and bin 129 mirrors
  // bin 127 in |x|^2. Bin 127 then takes bin 125 as its bin above too.
  logic [31:0] pair_outer_later;

  assign pair_outer_later = (env_mode && test_group == LAST_GROUP) ? pair_earlier : stage_data[1][31:0];

  peak_pair_max u_pair (
    .enable_first(enable_first),
    .enable_second(enable_second),
    .rank_env(env_mode),
    .first_rises(pair_rises),
    .outer_earlier(window_earlier),
    .earlier(pair_earlier),
    .first(pair_first),
    .second(pair_second),
    .later(pair_later),
    .outer_later(pair_outer_later),
    .first_bin(pair_bin),
    .later_rises(later_rises),
    .key_valid(key_valid),
    .key(key)
  );

  always_ff @(posedge clk) begin
    if (window_move) begin
      window_earlier <= next_earlier;
      window_first <= next_first;
      window_rises <= next_rises;
      next_earlier <= stage_data[0][31:0];
      next_first <= stage_data[1][31:0];
      next_rises <= later_rises;
    end
  end

  always_ff @(posedge clk) begin
    key_q <= key;
  end

  // BIN-0 POWER
  // After the last group the window's next pair holds bins 0 and 1 from the
  // clearing read of words 0 and 1, and no test moves it until the next carrier.
  logic [31:0] bin0;

  assign bin0 = next_earlier;

  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      test_group <= 7'd0;
      key_valid_q <= 1'b0;
    end else begin
      if (test_high) begin
        test_group <= test_group + 7'd1;
      end
      key_valid_q <= test && key_valid;
    end
  end

  // LINE LIST, ONE KEY PER CYCLE
  logic [3:0][74:0] entry;

  peak_top4 u_list (
    .clk(clk),
    .rst_n(rst_n),
    .clear(scan_enter),
    .insert(key_valid_q),
    .key(key_q),
    .entry(entry)
  );

  // WORD COUNT
  // A load moves the count on, and the word behind the offered one is formed
  // from the count when the peak stream takes it. Until the carrier's status
  // word is loaded, the list and the bin-0 power stand still, and the status
  // word reads neither. The last load of a carrier clears the count, and that
  // of carrier 7 leaves it at 6.
  always_ff @(posedge clk) begin
    if (!rst_n || scan_enter) begin
      out_word <= 3'd0;
    end else if (load_word) begin
      out_word <= out_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!word_valid || out_ready) begin
      word_valid <= load_word;
    end
  end

  assign out_valid = word_valid;
  assign out_index = (out_word == 3'd0) ? 3'd5 : out_word - 3'd1;
  assign out_carrier = (out_word == 3'd0) ? carrier - 3'd1 : carrier;
  assign out_last = (out_word == 3'd6);

  // WORD SELECTION
  logic [12:0] frames_carrier;
  logic        has_frames;
  logic [40:0] line;
  logic [32:0] select_value;
  logic [23:0] select_float;

  assign frames_carrier = frames[13 * out_carrier +: 13];
  assign has_frames = (frames_carrier != 13'd0);
  assign line = entry[2'(out_index - 3'd1)][40:0];
  assign select_value = (out_index == 3'd0) ? {1'b0, bin0} : line[40:8];

  peak_float24 u_float (
    .value(select_value),
    .word(select_float)
  );

  // SYMBOL-RATE LINE
  // In MODE_ENV index 0 carries the bin of line 2 where it lies above line 1
  // and twice its rank is at least line 1's, and line 1's otherwise. Ranks are
  // held as R + 2^33, so 2 R2 >= R1 reads 2 (R2 + 2^33) >= (R1 + 2^33) + 2^33
  // in 35 bits, and bins as their complement. An empty entry 1 holds 0 and
  // never wins. The rule adds no register, so that the change reaches the
  // layout as logic alone.
  logic       rate_second;
  logic       rate_present;
  logic [7:0] rate_bin;

  assign rate_second = (entry[1][7:0] < entry[0][7:0])
                     && ({entry[1][74:41], 1'b0} >= {1'b0, entry[0][74:41]} + 35'h2_0000_0000);

  assign rate_present = env_mode && (entry[0][40:8] != 33'd0);

  always_comb begin
    rate_bin = 8'd0;
    if (rate_present && rate_second) begin
      rate_bin = ~entry[1][7:0];
    end else if (rate_present) begin
      rate_bin = ~entry[0][7:0];
    end
  end

  // An empty line holds key 0, and its word is 0.
  always_comb begin
    out_data = 32'd0;
    if (out_index == 3'd5) begin
      out_data = {17'd0, dwell_short, sat[out_carrier], frames_carrier};
    end else if (out_index == 3'd0) begin
      if (has_frames) begin
        out_data = {rate_bin, select_float};
      end
    end else if (has_frames && line != 41'd0) begin
      out_data = {~line[7:0], select_float};
    end
  end

endmodule
