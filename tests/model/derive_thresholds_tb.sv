// Derives the classifier's default thresholds from the model's carriers and checks them against the package.
module derive_thresholds_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;
  import census_run_pkg::*;

  // GRID
  localparam int FRAMES = 64;
  localparam int KINDS = 9;
  localparam int RATES = 3;
  localparam int ROLLOFFS = 3;
  localparam int OFFSETS = 4;
  localparam int LEVELS = 4;
  localparam int CASES = KINDS * RATES * ROLLOFFS * OFFSETS * LEVELS;
  localparam int QPSK_MIN_RATE = 2000000;       // lowest symbol rate of the QPSK threshold's range

  kind_t kinds[KINDS] = '{KIND_ASK, KIND_ASK, KIND_ASK, KIND_BFSK, KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16, KIND_NOISE};
  int ask_levels[KINDS] = '{2, 4, 8, 2, 2, 2, 2, 2, 2};
  real rates[RATES] = '{1.0e6, 2.0e6, 4.0e6};
  real rolloffs[ROLLOFFS] = '{0.2, 0.35, 0.5};
  real offsets[OFFSETS] = '{0.0, 5.0e3, BIN_WIDTH / 8.0, 3.0 * BIN_WIDTH};
  real levels[LEVELS] = '{-3.0, -12.0, -21.0, -30.0};

  typedef struct {
    logic [2:0] expected;
    int rate;
    real rolloff;
    real offset;
    real level;
    string name;
    features_t f;
    result_words_t words;
  } case_t;

  case_t cases[CASES];
  int failures = 0;
  longint largest_line[3];                      // largest power of one bin in one frame, before the shift
  string largest_where[3];

  function automatic int shift_of(input int mode);
    return (mode == 0) ? ACC_SHIFT_DEFAULT[4:0] : (mode == 1) ? ACC_SHIFT_DEFAULT[12:8] : ACC_SHIFT_DEFAULT[20:16];
  endfunction

  function automatic real decibels(input int units);
    return 10.0 * $log10(2.0) * units / LOG_UNIT;
  endfunction

  // EXTREMES
  // Smallest or largest feature over the cases of a set of classes; the
  // feature is 0 square, 1 envelope, 2 quad, 3 kurtosis, 4 balance.
  function automatic int feature_of(input case_t c, input int feature, output bit present);
    case (feature)
      0: begin
        present = c.f.has_square;
        return c.f.square;
      end
      1: begin
        present = c.f.has_envelope;
        return c.f.envelope;
      end
      2: begin
        present = c.f.has_quad;
        return c.f.quad;
      end
      3: begin
        present = c.f.has_quad && c.f.has_square;
        return c.f.kurtosis;
      end
      default: begin
        present = c.f.has_quad;
        return c.f.balance;
      end
    endcase
  endfunction

  function automatic int extreme(input logic [6:0] class_set, input int feature, input bit largest,
                                 input int min_rate, input int square_floor, output string where);
    int best;
    bit found;
    bit present;
    int value;
    found = 1'b0;
    best = 0;
    where = "none";
    for (int n = 0; n < CASES; n++) begin
      value = feature_of(cases[n], feature, present);
      if (class_set[cases[n].expected] && present && cases[n].rate >= min_rate
          && (!cases[n].f.has_square || cases[n].f.square >= square_floor)) begin
        if (!found || (largest && value > best) || (!largest && value < best)) begin
          best = value;
          found = 1'b1;
          where = $sformatf("%s %0.1f MBd, roll-off %0.2f, offset %0.1f kHz, %0.0f dBFS", cases[n].name,
                            cases[n].rate / 1.0e6, cases[n].rolloff, cases[n].offset / 1.0e3, cases[n].level);
        end
      end
    end
    if (!found) begin
      best = largest ? -32768 : 32767;
    end
    return best;
  endfunction

  function automatic logic [6:0] set_of(input logic [2:0] a, input logic [2:0] b = 3'd7, input logic [2:0] c = 3'd7,
                                        input logic [2:0] d = 3'd7, input logic [2:0] e = 3'd7);
    logic [6:0] result;
    result = 7'd0;
    result[a] = 1'b1;
    if (b != 3'd7) result[b] = 1'b1;
    if (c != 3'd7) result[c] = 1'b1;
    if (d != 3'd7) result[d] = 1'b1;
    if (e != 3'd7) result[e] = 1'b1;
    return result;
  endfunction

  // One threshold: the midpoint between the lowest value of the classes that
  // must reach it and the highest value of the classes that must stay below.
  function automatic int midpoint(input string label, input int feature, input logic [6:0] above, input logic [6:0] below,
                                  input int min_rate = 0, input int square_floor_above = -32768);
    int low;
    int high;
    int threshold;
    string where_low;
    string where_high;
    low = extreme(above, feature, 1'b0, min_rate, square_floor_above, where_low);
    high = extreme(below, feature, 1'b1, min_rate, -32768, where_high);
    threshold = (low + high) >>> 1;
    $display("THRESH %-7s %6d units (%6.2f dB): lowest above %6.2f dB (%s), highest below %6.2f dB (%s), margins %5.2f / %5.2f dB",
             label, threshold, decibels(threshold), decibels(low), where_low, decibels(high), where_high,
             decibels(low - threshold), decibels(threshold - high));
    return threshold;
  endfunction

  // ASK against BPSK: ASK when the kurtosis or the envelope line is high.
  // LOUD is moved up from the highest BPSK envelope, ASK is the midpoint for
  // the ASK carriers that LOUD leaves, and the pair with the largest smaller
  // margin is kept.
  task automatic choose_ask(output int ask, output int loud);
    string where;
    int bpsk_envelope;
    int bpsk_kurtosis;
    int ask_kurtosis;
    int best;
    int margin;
    bpsk_envelope = extreme(set_of(CLASS_BPSK), 1, 1'b1, 0, -32768, where);
    bpsk_kurtosis = extreme(set_of(CLASS_BPSK), 3, 1'b1, 0, -32768, where);
    best = -32768;
    for (int candidate = bpsk_envelope + 1; candidate < bpsk_envelope + 10 * LOG_UNIT; candidate++) begin
      ask_kurtosis = 32767;
      for (int n = 0; n < CASES; n++) begin
        if (cases[n].expected == CLASS_ASK && !(cases[n].f.has_envelope && cases[n].f.envelope >= candidate)
            && cases[n].f.has_quad && cases[n].f.kurtosis < ask_kurtosis) begin
          ask_kurtosis = cases[n].f.kurtosis;
        end
      end
      margin = (ask_kurtosis - bpsk_kurtosis) >>> 1;
      if (candidate - bpsk_envelope < margin) begin
        margin = candidate - bpsk_envelope;
      end
      if (margin > best) begin
        best = margin;
        loud = candidate;
        ask = (ask_kurtosis + bpsk_kurtosis) >>> 1;
      end
    end
    void'(midpoint("KURT", 3, set_of(CLASS_ASK), set_of(CLASS_BPSK)));
    $display("THRESH ASK    %6d units (%6.2f dB) for the ASK carriers under LOUD, kurtosis margin %5.2f dB", ask,
             decibels(ask), decibels(ask - bpsk_kurtosis));
    $display("THRESH LOUD   %6d units (%6.2f dB): highest BPSK envelope %6.2f dB, margin %5.2f dB", loud, decibels(loud),
             decibels(bpsk_envelope), decibels(loud - bpsk_envelope));
  endtask

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    census_t census;
    int n;
    int derived[8];
    logic [31:0] thresholds[8];
    logic [2:0] class_code;
    logic [7:0] rate_bin;
    int confusion[7][7];
    int rate_hits[7][ROLLOFFS];
    int rate_cases[7];
    int rate_target;
    string class_names[7] = '{"none", "ASK", "BFSK", "BPSK", "QPSK", "8PSK", "16-QAM"};

    // RUNS
    n = 0;
    for (int m = 0; m < 3; m++) begin
      largest_line[m] = 0;
    end
    for (int k = 0; k < KINDS; k++) begin
      for (int r = 0; r < RATES; r++) begin
        for (int b = 0; b < ROLLOFFS; b++) begin
          for (int o = 0; o < OFFSETS; o++) begin
            for (int l = 0; l < LEVELS; l++) begin
              cfg = default_config(kinds[k], 1000 + n);
              cfg.levels = ask_levels[k];
              cfg.symbol_rate = rates[r];
              cfg.rolloff = rolloffs[b];
              cfg.offset = offsets[o];
              cfg.level_dbfs = levels[l];
              cfg.snr_db = 30.0;
              generator = new(cfg);
              census = run_census(generator, FRAMES, ACC_SHIFT_DEFAULT);
              cases[n].expected = expected_class(kinds[k]);
              cases[n].rate = int'(rates[r]);
              cases[n].rolloff = rolloffs[b];
              cases[n].offset = offsets[o];
              cases[n].level = levels[l];
              cases[n].name = kind_name(kinds[k], ask_levels[k]);
              cases[n].words = census.words;
              cases[n].f = classifier_features(census.words, ACC_SHIFT_DEFAULT);
              for (int m = 0; m < 3; m++) begin
                if ((census.largest[m] << shift_of(m)) > largest_line[m]) begin
                  largest_line[m] = census.largest[m] << shift_of(m);
                  largest_where[m] = $sformatf("%s %0.1f MBd, roll-off %0.2f, %0.0f dBFS, gain %0d",
                                               cases[n].name, rates[r] / 1.0e6, rolloffs[b], levels[l], census.gain);
                end
              end
              $display("CASE %-6s %0.1f %0.2f %0.2f %0.0f sq %0d:%0d env %0d:%0d quad %0d:%0d kurt %0d gain %0d",
                       cases[n].name, rates[r] / 1.0e6, rolloffs[b], offsets[o] / 1.0e3, levels[l],
                       cases[n].f.has_square, cases[n].f.square, cases[n].f.has_envelope, cases[n].f.envelope,
                       cases[n].f.has_quad, cases[n].f.quad, cases[n].f.kurtosis, census.gain);
              n++;
            end
          end
        end
      end
    end

    // ACCUMULATOR SHIFTS
    // The largest line of a frame, kept for 4,096 frames, must stay below
    // 2^32 after the shift.
    for (int m = 0; m < 3; m++) begin
      $display("ACC_SHIFT mode %0d: largest bin of a frame 2^%0.2f (%s), 4096 frames 2^%0.2f, default shift %0d leaves 2^%0.2f",
               m, $ln(real'(largest_line[m])) / $ln(2.0), largest_where[m], $ln(real'(largest_line[m])) / $ln(2.0) + 12.0,
               shift_of(m), $ln(real'(largest_line[m])) / $ln(2.0) + 12.0 - shift_of(m));
    end

    // THRESHOLDS
    derived[THRESH_REAL] = midpoint("REAL", 0, set_of(CLASS_ASK, CLASS_BPSK),
                                    set_of(CLASS_NONE, CLASS_BFSK, CLASS_QPSK, CLASS_PSK8, CLASS_QAM16));
    choose_ask(derived[THRESH_ASK], derived[THRESH_LOUD]);
    derived[THRESH_TONES] = midpoint("TONES", 0, set_of(CLASS_BFSK), set_of(CLASS_NONE, CLASS_QPSK, CLASS_PSK8));
    // the quiet-envelope test only meets carriers whose x^2 line passes TONES
    derived[THRESH_QUIET] = midpoint("QUIET", 1, set_of(CLASS_QPSK, CLASS_PSK8, CLASS_QAM16), set_of(CLASS_BFSK),
                                     0, derived[THRESH_TONES]);
    derived[THRESH_QPSK] = midpoint("QPSK", 4, set_of(CLASS_QPSK), set_of(CLASS_QAM16), QPSK_MIN_RATE);
    derived[THRESH_QAM] = midpoint("QAM", 2, set_of(CLASS_QAM16), set_of(CLASS_PSK8));
    derived[THRESH_SIGNAL] = midpoint("SIGNAL", 0, set_of(CLASS_QPSK, CLASS_PSK8, CLASS_QAM16, CLASS_BFSK),
                                      set_of(CLASS_NONE));

    // CLASSIFICATION WITH THE DERIVED VALUES
    for (int t = 0; t < 8; t++) begin
      thresholds[t] = {16'd0, 16'(derived[t])};
    end
    for (int a = 0; a < 7; a++) begin
      for (int b = 0; b < 7; b++) begin
        confusion[a][b] = 0;
      end
    end
    for (int a = 0; a < 7; a++) begin
      for (int b = 0; b < ROLLOFFS; b++) begin
        rate_hits[a][b] = 0;
      end
      rate_cases[a] = 0;
    end
    for (int c = 0; c < CASES; c++) begin
      classify(cases[c].words, ACC_SHIFT_DEFAULT, thresholds, class_code, rate_bin);
      confusion[cases[c].expected][class_code]++;
      rate_target = int'(cases[c].rate / BIN_WIDTH + 0.5);
      rate_cases[cases[c].expected]++;
      if (int'(rate_bin) >= rate_target - 1 && int'(rate_bin) <= rate_target + 1) begin
        for (int b = 0; b < ROLLOFFS; b++) begin
          if (cases[c].rolloff == rolloffs[b]) begin
            rate_hits[cases[c].expected][b]++;
          end
        end
      end
      if (class_code != cases[c].expected) begin
        $display("MISS %s %0.1f MBd roll-off %0.2f offset %0.1f kHz %0.0f dBFS read as %s", cases[c].name,
                 cases[c].rate / 1.0e6, cases[c].rolloff, cases[c].offset / 1.0e3, cases[c].level, class_names[class_code]);
      end
    end
    $display("CONFUSION (rows carrier class, columns result: none ASK BFSK BPSK QPSK 8PSK 16-QAM)");
    for (int a = 0; a < 7; a++) begin
      $display("  %-6s %4d %4d %4d %4d %4d %4d %4d", class_names[a], confusion[a][0], confusion[a][1], confusion[a][2],
               confusion[a][3], confusion[a][4], confusion[a][5], confusion[a][6]);
    end

    // the |x|^2 line 1 as the coarse symbol-rate bin
    for (int a = 1; a < 7; a++) begin
      $display("RATE %-6s |x|^2 line 1 within one bin of the symbol rate: roll-off 0.2 %0d, 0.35 %0d, 0.5 %0d, of %0d runs each",
               class_names[a], rate_hits[a][0], rate_hits[a][1], rate_hits[a][2], rate_cases[a] / ROLLOFFS);
    end

    // PACKAGE DEFAULTS
    for (int t = 0; t < 8; t++) begin
      if (THRESH_DEFAULT[t] != {16'd0, 16'(derived[t])}) begin
        $error("THRESH%0d default %0d differs from the derived %0d", t, threshold_value(THRESH_DEFAULT[t]), derived[t]);
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "derive_thresholds: %0d failures", failures);
    end
    $display("derive_thresholds: defaults match the derivation");
    $finish;
  end

endmodule
