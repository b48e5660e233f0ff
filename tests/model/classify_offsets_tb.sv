// Every class at carrier offsets 0, a few kHz, an eighth of a bin and 3 bins must keep its class.
module classify_offsets_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;
  import census_run_pkg::*;

  localparam int FRAMES = 64;
  localparam int KINDS = 10;
  localparam int OFFSETS = 5;

  kind_t kinds[KINDS] = '{KIND_ASK, KIND_ASK, KIND_ASK, KIND_BFSK, KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16,
                          KIND_NOISE, KIND_ABSENT};
  int ask_levels[KINDS] = '{2, 4, 8, 2, 2, 2, 2, 2, 2, 2};
  // an eighth of a bin puts the x^4 line half-way between bins
  real offsets[OFFSETS] = '{0.0, 4.0e3, BIN_WIDTH / 8.0, 3.0 * BIN_WIDTH, -3.0 * BIN_WIDTH};

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    census_t census;
    logic [2:0] class_code;
    logic [7:0] rate_bin;
    int failures;
    int runs;
    failures = 0;
    runs = 0;
    for (int k = 0; k < KINDS; k++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        cfg = default_config(kinds[k], 7000 + 10 * k + o);
        cfg.levels = ask_levels[k];
        cfg.symbol_rate = 3.0e6;
        cfg.rolloff = 0.35;
        cfg.offset = offsets[o];
        cfg.level_dbfs = -15.0;
        cfg.snr_db = 30.0;
        if (kinds[k] == KIND_ABSENT) begin
          // no frame in any dwell: the result words stay 0
          for (int w = 0; w < 7; w++) begin
            census.words[w] = 32'd0;
          end
        end else begin
          generator = new(cfg);
          census = run_census(generator, FRAMES, ACC_SHIFT_DEFAULT);
        end
        classify(census.words, ACC_SHIFT_DEFAULT, THRESH_DEFAULT, class_code, rate_bin);
        runs++;
        if (class_code != expected_class(kinds[k])) begin
          $error("%s at offset %0.1f kHz read as class %0d, expected %0d", kind_name(kinds[k], ask_levels[k]),
                 offsets[o] / 1.0e3, class_code, expected_class(kinds[k]));
          failures++;
        end else begin
          $display("%-6s offset %7.1f kHz: class %0d, rate bin %0d", kind_name(kinds[k], ask_levels[k]),
                   offsets[o] / 1.0e3, class_code, rate_bin);
        end
      end
    end
    if (failures != 0) begin
      $fatal(1, "classify_offsets: %0d of %0d runs misread", failures, runs);
    end
    $display("classify_offsets: %0d runs, 0 misread", runs);
    $finish;
  end

endmodule
