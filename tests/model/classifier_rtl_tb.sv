// Compares the classifier RTL with the model's classifier on census words and on random words.
module classifier_rtl_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;
  import census_run_pkg::*;

  localparam int READ_LATENCY = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   slice = '0;
  logic [255:0] thresholds;
  logic [14:0]  acc_shift;
  logic         done;
  logic         tbl_req;
  logic         tbl_write;
  logic [7:0]   tbl_addr;
  logic [31:0]  tbl_wdata;
  logic         tbl_gnt;
  logic         tbl_rvalid;
  logic [31:0]  tbl_rdata;

  always #3.846 clk = !clk;

  classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .slice(slice),
    .thresholds(thresholds),
    .acc_shift(acc_shift),
    .done(done),
    .tbl_req(tbl_req),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_gnt(tbl_gnt),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata)
  );

  // RESULT TABLE AND ARBITER
  // Grants come after a random wait; read data follows the grant by three
  // cycles and is 0 in every other cycle.
  logic [31:0] table_words [256];
  logic [31:0] read_pipe [READ_LATENCY];
  logic        valid_pipe [READ_LATENCY];
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;
  logic [15:0] grant_state;                     // grant waits, apart from the stimulus source
  int          writes_seen;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  assign tbl_gnt = tbl_req && grant_state[1:0] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_state <= 16'hACE1;
    end else begin
      grant_state <= {grant_state[14:0], grant_state[15] ^ grant_state[13] ^ grant_state[12] ^ grant_state[10]};
    end
  end

  always_ff @(posedge clk) begin
    valid_pipe[0] <= tbl_gnt && !tbl_write;
    read_pipe[0] <= table_words[tbl_addr];
    for (int s = 1; s < READ_LATENCY; s++) begin
      valid_pipe[s] <= valid_pipe[s - 1];
      read_pipe[s] <= read_pipe[s - 1];
    end
  end

  // WATCHDOG
  initial begin
    #(7.692 * 200000);
    $fatal(1, "classifier_rtl: no completion after 200000 cycles");
  end

  assign tbl_rvalid = valid_pipe[READ_LATENCY - 1];
  assign tbl_rdata = tbl_rvalid ? read_pipe[READ_LATENCY - 1] : 32'd0;

  // STIMULUS
  function automatic logic [31:0] random_line(input bit allow_zero);
    logic [31:0] word;
    logic [5:0] exponent;
    word = random32();
    exponent = 6'(word[2:0] + word[5:3] + word[8:6]);
    word[23:18] = exponent;
    if (exponent != 0) begin
      word[17] = 1'b1;
    end
    if (allow_zero && word[30:28] == 3'd0) begin
      word = 32'd0;
    end
    return word;
  endfunction

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    census_t census;
    logic [31:0] model_thresholds[8];
    logic [20:0] model_shift;
    logic [2:0] class_code;
    logic [7:0] rate_bin;
    result_words_t words;
    int failures;
    int checked;
    int classes_seen[7];
    int none_with_bin;
    bit carrier_wrong;
    kind_t kinds[9] = '{KIND_ASK, KIND_BFSK, KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16, KIND_NOISE, KIND_ABSENT, KIND_ASK};

    failures = 0;
    checked = 0;
    none_with_bin = 0;
    writes_seen = 0;
    for (int c = 0; c < 7; c++) begin
      classes_seen[c] = 0;
    end
    for (int w = 0; w < 256; w++) begin
      table_words[w] = random32();
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int round = 0; round < 24; round++) begin
      // DEFAULTS ON CENSUS WORDS, THEN RANDOM SETTINGS ON RANDOM WORDS
      if (round < 8) begin
        model_shift = ACC_SHIFT_DEFAULT;
        for (int t = 0; t < 8; t++) begin
          model_thresholds[t] = THRESH_DEFAULT[t];
        end
      end else begin
        model_shift = {5'(random32()), 3'd0, 5'(random32()), 3'd0, 5'(random32())};
        for (int t = 0; t < 8; t++) begin
          model_thresholds[t] = {random32() % 32'd3000} - 32'd1500;
          model_thresholds[t][31:16] = 16'(random32());
        end
      end
      for (int t = 0; t < 8; t++) begin
        thresholds[32 * t +: 32] = model_thresholds[t];
      end
      acc_shift = {model_shift[20:16], model_shift[12:8], model_shift[4:0]};
      slice = 2'(round);

      for (int c = 0; c < 8; c++) begin
        if (round < 8) begin
          cfg = default_config(kinds[(round + c) % 9], 100 * round + c);
          cfg.symbol_rate = 2.0e6 + 0.5e6 * (c % 3);
          cfg.offset = 2.0e3 * c;
          if (cfg.kind == KIND_ABSENT) begin
            for (int w = 0; w < 7; w++) begin
              words[w] = 32'd0;
            end
          end else begin
            generator = new(cfg);
            census = run_census(generator, 16, ACC_SHIFT_DEFAULT);
            words = census.words;
          end
        end else begin
          words[0] = random_line(1'b1) & 32'h00FF_FFFF;
          words[0][31:24] = 8'(random32());
          words[1] = random_line(1'b1);
          words[2] = random32();
          words[3] = random_line(1'b1);
          words[4] = random32();
          words[5] = random_line(1'b1);
          words[6] = random32();
          if (random32() % 8 == 0) begin
            words[6][12:0] = 13'd0;
          end
        end
        for (int w = 0; w < 7; w++) begin
          table_words[64 * slice + 8 * c + w] = words[w];
        end
        table_words[64 * slice + 8 * c + 7] = 32'hDEAD_BEEF;
      end

      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      while (!done) begin
        @(posedge clk);
        if (tbl_gnt && tbl_write) begin
          table_words[tbl_addr] = tbl_wdata;
          writes_seen++;
        end
      end
      @(posedge clk);

      for (int c = 0; c < 8; c++) begin
        for (int w = 0; w < 7; w++) begin
          words[w] = table_words[64 * slice + 8 * c + w];
        end
        classify(words, model_shift, model_thresholds, class_code, rate_bin);
        classes_seen[class_code]++;
        checked++;
        carrier_wrong = 1'b0;
        if (table_words[64 * slice + 8 * c + 7] != result_word7(class_code, rate_bin)) begin
          $error("round %0d slice %0d carrier %0d: word 7 %h, model %h", round, slice, c,
                 table_words[64 * slice + 8 * c + 7], result_word7(class_code, rate_bin));
          carrier_wrong = 1'b1;
        end

        // the rate bin is word 0 [31:24] for every class, class none too
        if (table_words[64 * slice + 8 * c + 7][15:8] != words[0][31:24]) begin
          $error("round %0d slice %0d carrier %0d: class %0d rate bin %0d, word 0 [31:24] %0d", round, slice, c,
                 table_words[64 * slice + 8 * c + 7][2:0], table_words[64 * slice + 8 * c + 7][15:8], words[0][31:24]);
          carrier_wrong = 1'b1;
        end
        if (carrier_wrong) begin
          failures++;
        end
        if (class_code == CLASS_NONE && words[0][31:24] != 8'd0) begin
          none_with_bin++;
        end
      end
    end

    $display("classes seen: none %0d ASK %0d BFSK %0d BPSK %0d QPSK %0d 8PSK %0d 16-QAM %0d", classes_seen[0],
             classes_seen[1], classes_seen[2], classes_seen[3], classes_seen[4], classes_seen[5], classes_seen[6]);
    $display("rate bin checked against word 0 [31:24] for %0d carriers, %0d of them class none with a bin", checked,
             none_with_bin);
    if (writes_seen != checked) begin
      $error("%0d table writes for %0d carriers", writes_seen, checked);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "classifier_rtl: %0d of %0d carriers differ from the model or from word 0's rate bin", failures,
             checked);
    end
    $display("classifier_rtl: %0d carriers match the model", checked);
    $finish;
  end

  // only the classifier's own words are written
  always @(posedge clk) begin
    if (tbl_gnt && tbl_write && tbl_addr[2:0] != 3'd7) begin
      $error("write to word %0d", tbl_addr[2:0]);
    end
  end

endmodule
