// Every class from -3 to -30 dBFS over dwells of 4,096 frames: no sum may saturate and the class must hold.
module longest_dwell_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;
  import census_run_pkg::*;

  localparam int KINDS = 9;
  localparam int LEVELS = 4;

  kind_t kinds[KINDS] = '{KIND_ASK, KIND_ASK, KIND_ASK, KIND_BFSK, KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16, KIND_NOISE};
  int ask_levels[KINDS] = '{2, 4, 8, 2, 2, 2, 2, 2, 2};
  real levels[LEVELS] = '{-3.0, -12.0, -21.0, -30.0};

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    census_t census;
    logic [2:0] class_code;
    logic [7:0] rate_bin;
    int failures;
    longint largest[3];
    string largest_where[3];
    failures = 0;
    for (int m = 0; m < 3; m++) begin
      largest[m] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      for (int l = 0; l < LEVELS; l++) begin
        cfg = default_config(kinds[k], 9000 + 10 * k + l);
        cfg.levels = ask_levels[k];
        cfg.symbol_rate = 2.0e6;
        cfg.rolloff = 0.35;
        cfg.offset = 5.0e3;
        cfg.level_dbfs = levels[l];
        cfg.snr_db = 30.0;
        generator = new(cfg);
        census = run_census(generator, MAX_DWELL_FRAMES, ACC_SHIFT_DEFAULT);
        classify(census.words, ACC_SHIFT_DEFAULT, THRESH_DEFAULT, class_code, rate_bin);
        for (int m = 0; m < 3; m++) begin
          if (census.largest_sum[m] > largest[m]) begin
            largest[m] = census.largest_sum[m];
            largest_where[m] = $sformatf("%s at %0.0f dBFS", kind_name(kinds[k], ask_levels[k]), levels[l]);
          end
          if (census.largest_sum[m] >= SUM_MAX) begin
            $error("%s at %0.0f dBFS: a sum of mode %0d reached 2^32 - 1", kind_name(kinds[k], ask_levels[k]), levels[l], m);
            failures++;
          end
        end
        if (census.words[6][13]) begin
          $error("%s at %0.0f dBFS: saturation flag set", kind_name(kinds[k], ask_levels[k]), levels[l]);
          failures++;
        end
        if (census.words[6][12:0] != MAX_DWELL_FRAMES) begin
          $error("%s at %0.0f dBFS: %0d frames", kind_name(kinds[k], ask_levels[k]), levels[l], census.words[6][12:0]);
          failures++;
        end
        if (class_code != expected_class(kinds[k])) begin
          $error("%s at %0.0f dBFS read as class %0d", kind_name(kinds[k], ask_levels[k]), levels[l], class_code);
          failures++;
        end
        $display("%-6s %4.0f dBFS gain %2d class %0d, largest sums 2^%0.2f 2^%0.2f 2^%0.2f", kind_name(kinds[k], ask_levels[k]),
                 levels[l], census.gain, class_code, $ln(real'(census.largest_sum[0])) / $ln(2.0),
                 $ln(real'(census.largest_sum[1])) / $ln(2.0), $ln(real'(census.largest_sum[2])) / $ln(2.0));
      end
    end
    for (int m = 0; m < 3; m++) begin
      $display("mode %0d: largest sum 2^%0.2f (%s), headroom %0.2f bits", m, $ln(real'(largest[m])) / $ln(2.0),
               largest_where[m], 32.0 - $ln(real'(largest[m])) / $ln(2.0));
    end
    if (failures != 0) begin
      $fatal(1, "longest_dwell: %0d failures", failures);
    end
    $display("longest_dwell: %0d runs, no saturation, classes held", KINDS * LEVELS);
    $finish;
  end

endmodule
