// Census of roll-off 0.2 carriers on the top, checking that the symbol-rate line reaches peak list word 8n + 6, result word 8n + 0, the record and the default start bin.
`timescale 1ns/1ps

module rate_word_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;
  import uvira_tb_pkg::*;

  // CARRIERS
  // One carrier per slice on tag 0, the other tags absent: BPSK with its line
  // at bin 100 (seed 51), BPSK and 16-QAM with their lines at bin 40 (seeds 31
  // and 33), all at roll-off 0.2 and -15 dBFS. Line 1 of the first is the
  // self-noise maximum at bin 66.
  localparam int CASES = 3;
  localparam int DWELL = 64;
  localparam int FRAME = 256;

  kind_t case_kind[CASES] = '{KIND_BPSK, KIND_BPSK, KIND_QAM16};
  int    case_seed[CASES] = '{51, 31, 33};
  real   case_line[CASES] = '{100.0, 40.0, 40.0};
  int    case_hump[CASES] = '{66, -1, -1};   // line 1 bin that the design review names

  // SETTINGS
  // Silent tags never complete a frame, so every dwell ends by its cycle
  // limit: the first one long enough for 64 paced frames, the later two for
  // 64 frames of a repeated burst.
  localparam int SILENCE = 256;
  localparam int ENV_CYCLES = 2_000_000;
  localparam int LATER_CYCLES = 1_000_000;
  localparam int BURST_GAP = 64;             // silent sample slots between repeated bursts
  localparam int FRAME_WAIT = 6_000;         // cycles after a burst for its frame to be counted
  localparam int GAIN_MARK = 7;              // written before the census, never the estimate's
  localparam longint CYCLE_LIMIT = 12_000_000;
  localparam int REF_START_WAIT = 64;        // clk cycles from a REFk_CTRL write to the FREQ read

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    forever #3.846 clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic        ch_valid [4];
  logic [2:0]  ch_tag [4];
  logic [11:0] ch_i [4];
  logic [11:0] ch_q [4];
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic [19:0] scan_out;

  uvira_cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ch0_valid(ch_valid[0]),
    .ch0_tag(ch_tag[0]),
    .ch0_i(ch_i[0]),
    .ch0_q(ch_q[0]),
    .ch1_valid(ch_valid[1]),
    .ch1_tag(ch_tag[1]),
    .ch1_i(ch_i[1]),
    .ch1_q(ch_q[1]),
    .ch2_valid(ch_valid[2]),
    .ch2_tag(ch_tag[2]),
    .ch2_i(ch_i[2]),
    .ch2_q(ch_q[2]),
    .ch3_valid(ch_valid[3]),
    .ch3_tag(ch_tag[3]),
    .ch3_i(ch_i[3]),
    .ch3_q(ch_q[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  // STREAMS
  // Tag 0 owns every eighth cycle, the nominal rate of one carrier. It plays
  // its frame in a loop, once, or as bursts with a silent gap longer than
  // SILENCE, so that a capture begun inside a burst is released in the gap.
  localparam int PLAY_OFF = 0;
  localparam int PLAY_LOOP = 1;
  localparam int PLAY_ONCE = 2;
  localparam int PLAY_BURSTS = 3;

  int          play [4];
  int          position [4];
  int          gap_left [4];
  logic [11:0] play_i [4][FRAME];
  logic [11:0] play_q [4][FRAME];

  initial begin
    for (int s = 0; s < 4; s++) begin
      play[s] = PLAY_OFF;
      position[s] = 0;
      gap_left[s] = 0;
      ch_valid[s] = 1'b0;
      ch_tag[s] = 3'd0;
      ch_i[s] = '0;
      ch_q[s] = '0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic active;

      active = 1'b0;
      if (cycle % 8 == 0 && play[s] != PLAY_OFF) begin
        if (gap_left[s] > 0) begin
          gap_left[s] = gap_left[s] - 1;
        end else begin
          active = 1'b1;
        end
      end
      ch_valid[s] <= active;
      ch_tag[s] <= 3'd0;
      if (active) begin
        ch_i[s] <= play_i[s][position[s]];
        ch_q[s] <= play_q[s][position[s]];
        position[s] = position[s] + 1;
        if (position[s] == FRAME) begin
          position[s] = 0;
          if (play[s] == PLAY_ONCE) begin
            play[s] = PLAY_OFF;
          end else if (play[s] == PLAY_BURSTS) begin
            gap_left[s] = BURST_GAP;
          end
        end
      end
    end
  end

  task automatic start_play(input int slice, input sample_frame_t frame_i, input sample_frame_t frame_q,
                            input int mode);
    for (int n = 0; n < FRAME; n++) begin
      play_i[slice][n] = 12'(frame_i[n]);
      play_q[slice][n] = 12'(frame_q[n]);
    end
    position[slice] = 0;
    gap_left[slice] = 0;
    play[slice] = mode;
  endtask

  // RECORDS
  // rec_ready is held high, so every beat moves in the cycle it is offered.
  logic [63:0] record_beat0 [32];
  int          record_count [32];

  initial begin
    for (int n = 0; n < 32; n++) begin
      record_beat0[n] = '0;
      record_count[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && rec_valid === 1'b1 && rec_last === 1'b0 && rec_data[63:56] == 8'hA5) begin
      record_beat0[rec_data[55:51]] <= rec_data;
      record_count[rec_data[55:51]] <= record_count[rec_data[55:51]] + 1;
    end
  end

  // CHECKS
  int errors = 0;

  task automatic check(input logic condition, input string text);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic int signed_gain(input logic [3:0] field);
    return int'($signed(field));
  endfunction

  // Tap shift of the refiner section from a line's score after a dwell.
  function automatic int tap_shift(input logic [31:0] word, input int frames, input int shift);
    longint score;
    int value;
    score = (longint'(word[17:0]) << word[23:18]) * (longint'(1) << shift) / frames;
    if (score <= 0) begin
      return 0;
    end
    value = msb_index(score) / 2 - 4;
    return (value < 0) ? 0 : (value > 15) ? 15 : value;
  endfunction

  function automatic logic in_line(input logic [31:0] word, input real line_bin);
    real bin;
    bin = real'(word[31:24]);
    return word != 32'd0 && bin > line_bin - 1.5 && bin < line_bin + 1.5;
  endfunction

  // RUN
  sample_frame_t frames_i [CASES][DWELL + 2];
  sample_frame_t frames_q [CASES][DWELL + 2];
  int            gain_rtl [CASES];
  int            next_frame [CASES];
  int            tries [CASES];
  int            early_tries [CASES];       // bursts sent before the dwell took its first frame
  int            word_index;
  int            longest_wait;
  int            last_paced_cycle;

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    logic [31:0] value;
    logic [31:0] base [CASES];
    logic        counted [CASES];
    logic        sent [CASES];
    logic        pending;
    longint      burst_end;
    string       bins_text;

    // word that must hold the symbol-rate line, 6 unless a bad input asks
    word_index = 6;
    void'($value$plusargs("word=%d", word_index));
    longest_wait = 0;

    // FRAMES
    // Frame 0 feeds the estimate, frames 1 to 64 the |x|^2 dwell, and frame
    // 65 repeated the x^2 and x^4 dwells.
    for (int c = 0; c < CASES; c++) begin
      cfg = default_config(case_kind[c], case_seed[c]);
      cfg.rolloff = 0.2;
      cfg.symbol_rate = case_line[c] * BIN_WIDTH;
      cfg.level_dbfs = -15.0;
      generator = new(cfg);
      for (int f = 0; f < DWELL + 2; f++) begin
        generator.next_frame(frames_i[c][f], frames_q[c][f]);
      end
    end

    // POWER-UP
    wait_clk(20);
    #1.3;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_clk(2_000);
    u_ahb.read(ADDR_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h", value));

    // CENSUS SETTINGS
    u_ahb.write(ADDR_DWELL_FRAMES, DWELL);
    u_ahb.write(ADDR_DWELL_CYCLES, ENV_CYCLES);
    u_ahb.write(ADDR_SILENCE, SILENCE);
    for (int c = 0; c < CASES; c++) begin
      u_ahb.write(ADDR_GAIN + 16'(32 * c), GAIN_MARK);
    end

    // ESTIMATE
    // Tag 0 loops frame 0, so any 256 samples of its turn sum to frame 0's
    // power. A GAIN read other than the mark shows that its turn has ended.
    for (int c = 0; c < CASES; c++) begin
      start_play(c, frames_i[c][0], frames_q[c][0], PLAY_LOOP);
    end
    u_ahb.write(ADDR_CTRL, {24'h0, 4'b0111, 4'b0010});
    pending = 1'b1;
    while (pending && cycle < CYCLE_LIMIT) begin
      wait_clk(200);
      pending = 1'b0;
      for (int c = 0; c < CASES; c++) begin
        if (play[c] == PLAY_LOOP) begin
          u_ahb.read(ADDR_GAIN + 16'(32 * c), value);
          if (value[3:0] != 4'(GAIN_MARK)) begin
            play[c] = PLAY_OFF;
            gain_rtl[c] = signed_gain(value[3:0]);
          end else begin
            pending = 1'b1;
          end
        end
      end
    end
    check(!pending, "estimate did not write GAIN");

    // |X|^2 DWELL
    // Frames 1 to 64 go out one burst at a time. A burst that no capture took
    // from its first sample adds no frame (the capture is released in the
    // silence after it) and is sent again, so the dwell holds exactly frames
    // 1 to 64. The other tags are silent, so FRAME_COUNT counts tag 0 alone.
    // Bursts sent before the dwell starts, while the absent tags' turns of
    // the estimate run out, are sent again in the same way.
    for (int c = 0; c < CASES; c++) begin
      next_frame[c] = 1;
      tries[c] = 0;
      early_tries[c] = 0;
    end
    pending = 1'b1;
    while (pending && cycle < CYCLE_LIMIT) begin
      for (int c = 0; c < CASES; c++) begin
        counted[c] = 1'b1;
        sent[c] = 1'b0;
        if (next_frame[c] <= DWELL) begin
          u_ahb.read(ADDR_FRAME_COUNT + 16'(4 * c), base[c]);
          start_play(c, frames_i[c][next_frame[c]], frames_q[c][next_frame[c]], PLAY_ONCE);
          tries[c]++;
          sent[c] = 1'b1;
          counted[c] = 1'b0;
        end
      end
      wait (play[0] == PLAY_OFF && play[1] == PLAY_OFF && play[2] == PLAY_OFF);
      burst_end = cycle;
      while (!(counted[0] && counted[1] && counted[2]) && cycle - burst_end < FRAME_WAIT) begin
        wait_clk(32);
        for (int c = 0; c < CASES; c++) begin
          if (!counted[c]) begin
            u_ahb.read(ADDR_FRAME_COUNT + 16'(4 * c), value);
            if (value != base[c]) begin
              check(value == base[c] + 1, $sformatf("slice %0d: FRAME_COUNT rose by %0d for one burst", c,
                                                    value - base[c]));
              counted[c] = 1'b1;
              if (next_frame[c] == 1) begin
                early_tries[c] = tries[c] - 1;
              end
              next_frame[c]++;
              if (int'(cycle - burst_end) > longest_wait) begin
                longest_wait = int'(cycle - burst_end);
              end
            end
          end
        end
      end
      wait_clk(FRAME_WAIT / 2);
      pending = 1'b0;
      for (int c = 0; c < CASES; c++) begin
        if (sent[c]) begin
          u_ahb.read(ADDR_FRAME_COUNT + 16'(4 * c), value);
          check(value == base[c] + 32'(counted[c]),
                $sformatf("slice %0d: FRAME_COUNT %0d after the wait, %0d before the burst", c, value, base[c]));
        end
        if (next_frame[c] <= DWELL) begin
          pending = 1'b1;
        end
      end
    end
    check(!pending, "the |x|^2 dwell did not take 64 frames");
    last_paced_cycle = int'(cycle);

    // LATER DWELLS
    u_ahb.write(ADDR_DWELL_CYCLES, LATER_CYCLES);
    for (int c = 0; c < CASES; c++) begin
      start_play(c, frames_i[c][DWELL + 1], frames_q[c][DWELL + 1], PLAY_BURSTS);
    end
    pending = 1'b1;
    while (pending && cycle < CYCLE_LIMIT) begin
      wait_clk(5_000);
      u_ahb.read(ADDR_STATUS, value);
      pending = !(value[31:16] >= 16'(CASES) && value[4:0] == 5'd0);
    end
    check(!pending, $sformatf("census not complete, STATUS %08h", value));
    for (int c = 0; c < CASES; c++) begin
      play[c] = PLAY_OFF;
    end

    // TABLES AGAINST THE MODEL
    for (int c = 0; c < CASES; c++) begin
      dwell_accumulator accumulator;
      carrier_words_t env;
      carrier_words_t square;
      carrier_words_t quad;
      result_words_t expected_result;
      peak_list_words_t expected_peaks;
      logic [31:0] result [8];
      logic [31:0] peaks [8];
      logic [2:0] class_code;
      logic [7:0] rate_bin;
      logic [31:0] rule_word;
      logic [15:0] reference;
      int gain_model;
      int n;

      n = 8 * c;
      for (int k = 0; k < 8; k++) begin
        u_ahb.read(ADDR_RESULT + 16'(4 * (8 * n + k)), result[k]);
        u_ahb.read(ADDR_PEAKS + 16'(4 * (8 * n + k)), peaks[k]);
      end

      gain_model = estimate_gain(frames_i[c][0], frames_q[c][0]);
      check(gain_rtl[c] == gain_model, $sformatf("carrier %0d: estimate gain %0d, model %0d", n, gain_rtl[c],
                                                 gain_model));
      accumulator = new();
      accumulator.start(MODE_ENV, 6);
      for (int f = 1; f <= DWELL; f++) begin
        accumulator.add_frame(0, frames_i[c][f], frames_q[c][f], gain_rtl[c]);
      end
      accumulator.carrier_words(0, 1'b1, env);
      accumulator.start(MODE_SQ, 6);
      for (int f = 0; f < DWELL; f++) begin
        accumulator.add_frame(0, frames_i[c][DWELL + 1], frames_q[c][DWELL + 1], gain_rtl[c]);
      end
      accumulator.carrier_words(0, 1'b1, square);
      accumulator.start(MODE_QUAD, 11);
      for (int f = 0; f < DWELL; f++) begin
        accumulator.add_frame(0, frames_i[c][DWELL + 1], frames_q[c][DWELL + 1], gain_rtl[c]);
      end
      accumulator.carrier_words(0, 1'b1, quad);
      expected_result = result_words(env, square, quad, gain_rtl[c]);
      expected_peaks = peak_list_words(env, quad);
      classify(expected_result, ACC_SHIFT_DEFAULT, THRESH_DEFAULT, class_code, rate_bin);

      for (int k = 0; k < 7; k++) begin
        check(result[k] == expected_result[k], $sformatf("carrier %0d: result word %0d is %08h, model %08h", n, k,
                                                         result[k], expected_result[k]));
      end
      check(result[7] == result_word7(class_code, rate_bin),
            $sformatf("carrier %0d: result word 7 is %08h, model %08h", n, result[7],
                      result_word7(class_code, rate_bin)));
      for (int k = 0; k < 8; k++) begin
        check(peaks[k] == expected_peaks[k], $sformatf("carrier %0d: peak list word %0d is %08h, model %08h", n, k,
                                                       peaks[k], expected_peaks[k]));
      end

      // SYMBOL-RATE LINE
      check(in_line(peaks[word_index], case_line[c]),
            $sformatf("carrier %0d: peak list word 8n + %0d holds bin %0d, expected within one bin of %0.0f", n,
                      word_index, peaks[word_index][31:24], case_line[c]));
      check(!in_line(result[1], case_line[c]),
            $sformatf("carrier %0d: line 1 is the symbol-rate line (bin %0d), not a self-noise maximum", n,
                      result[1][31:24]));
      if (case_hump[c] >= 0) begin
        check(int'(result[1][31:24]) == case_hump[c],
              $sformatf("carrier %0d: line 1 at bin %0d, expected bin %0d", n, result[1][31:24], case_hump[c]));
      end
      // RATE BIN AND DEFAULT START BIN
      // Result word 8n + 0 [31:24] carries the line, and the classifier
      // passes it to word 7 and the record. A REFk_CTRL write with start bin
      // 0 loads it as the start word; the streams are silent by now, so no
      // tap moves the word before it is read. TAP_SHIFT follows the score of
      // the line that word 0 names.
      check(int'(result[0][31:24]) == int'(case_line[c]),
            $sformatf("carrier %0d: result word 8n + 0 holds rate bin %0d, expected %0.0f", n, result[0][31:24],
                      case_line[c]));
      check(rate_bin == expected_result[0][31:24] && class_code != CLASS_NONE,
            $sformatf("carrier %0d: model class %0d rate bin %0d, result word 0 bin %0d", n, class_code, rate_bin,
                      expected_result[0][31:24]));
      check(int'(result[7][15:8]) == int'(case_line[c]),
            $sformatf("carrier %0d: result word 7 rate bin %0d, expected %0.0f", n, result[7][15:8], case_line[c]));
      check(record_count[n] == 1, $sformatf("carrier %0d: %0d records", n, record_count[n]));
      check(int'(record_beat0[n][47:40]) == int'(case_line[c]) && record_beat0[n][47:40] == rate_bin
            && record_beat0[n][50:48] == class_code,
            $sformatf("carrier %0d: record rate bin %0d class %0d, expected bin %0.0f, model bin %0d class %0d", n,
                      record_beat0[n][47:40], record_beat0[n][50:48], case_line[c], rate_bin, class_code));

      rule_word = (result[1][31:24] == result[0][31:24]) ? result[1] : peaks[6];
      reference = ADDR_REF0_CTRL + 16'(16 * (c % 2));
      u_ahb.write(reference, {4'd0, 4'(tap_shift(rule_word, DWELL, 6)), 8'd0, 7'd0, 1'b1, 3'd0, 5'(n)});
      wait_clk(REF_START_WAIT);
      u_ahb.read(reference + 16'h8, value);
      check(value == {8'(int'(case_line[c])), 24'd0} && value == {expected_result[0][31:24], 24'd0},
            $sformatf("carrier %0d: REF%0d_FREQ %08h after a start with start bin 0, expected bin %0.0f, model bin %0d",
                      n, c % 2, value, case_line[c], expected_result[0][31:24]));

      $display("FIGURE rate_word carrier %0d %s seed %0d line %0.0f: word 8n+6 bin %0d score %0d tap_shift %0d, line 1 bin %0d score %0d tap_shift %0d, word 8n+0 bin %0d, record rate bin %0d class %0d, default start word %08h tap_shift %0d, %0d bursts for 64 frames",
               n, kind_name(case_kind[c], 4), case_seed[c], case_line[c], peaks[6][31:24], peaks[6][23:0],
               tap_shift(peaks[6], DWELL, 6), result[1][31:24], result[1][23:0], tap_shift(result[1], DWELL, 6),
               result[0][31:24], record_beat0[n][47:40], record_beat0[n][50:48], value,
               tap_shift(rule_word, DWELL, 6), tries[c] - early_tries[c]);
      bins_text = {bins_text, (c == 0) ? "" : (c == CASES - 1) ? " and " : ", ", $sformatf("%0.0f", case_line[c])};
    end

    $display("rate_word: longest wait for a paced frame %0d cycles, paced dwell done at cycle %0d, run ended at cycle %0d",
             longest_wait, last_paced_cycle, cycle);
    errors += u_ahb.errors;
    if (errors == 0) begin
      $display("rate_word: %0d carriers, peak list word 6, result word 0, the record's rate bin and the default start bin hold the symbol-rate line (bins %s) and match the model",
               CASES, bins_text);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
