// Lock test of the refiner models over modulation, roll-off and level.
module refiner_lock_tb;

  import carrier_gen_pkg::*;
  import refiner_model_pkg::*;
  import refiner_tap_source_pkg::*;

  // LOCK FIGURES OF THE SPECIFICATION
  localparam int LOCK_SAMPLES = 65536;
  localparam real ERROR_BOUND_BINS = 0.02;
  localparam real LOWEST_BIN = 32.0;
  localparam real HIGHEST_BIN = 120.0;

  // RUN SETTINGS
  localparam int RUN_SAMPLES = 81920;
  localparam int DWELL_FRAMES = 64;

  int failures;
  int cases;
  int seed;
  int worst_lock;
  real worst_error;
  int float_worst_lock;
  int not_listed;

  // Runs one carrier through both models and checks the figures.
  task automatic run_case(kind_t kind, real rolloff, real level, real line_bin, real offset_bin,
                          longint case_seed);
    carrier_config_t cfg;
    refiner_tap_source source;
    refiner_model fixed_model;
    refiner_float_model float_model;
    int start_bin;
    real true_word;
    real error_bins;
    real float_error_bins;
    real locked_error;
    int last_unlocked;
    int float_last_unlocked;
    shortint tap;
    string label;

    cfg = default_config(kind, case_seed);
    cfg.rolloff = rolloff;
    cfg.symbol_rate = line_bin * BIN_WIDTH;
    cfg.offset = offset_bin * BIN_WIDTH;
    cfg.level_dbfs = level;
    source = new(cfg);
    start_bin = $rtoi($floor(line_bin + 0.5));
    source.prepare(start_bin, DWELL_FRAMES);
    true_word = line_bin * (2.0 ** 24);

    fixed_model = new();
    float_model = new();
    fixed_model.start(32'(start_bin) << 24);
    float_model.start(real'(start_bin) / 256.0);

    last_unlocked = 0;
    float_last_unlocked = 0;
    locked_error = 0.0;
    for (int n = 1; n <= RUN_SAMPLES; n++) begin
      tap = source.tap();
      fixed_model.sample(tap);
      float_model.sample(real'(tap));
      error_bins = (real'(fixed_model.freq_word) - true_word) / (2.0 ** 24);
      if (!fixed_model.locked) begin
        last_unlocked = n;
      end
      else if (error_bins > locked_error || -error_bins > locked_error) begin
        locked_error = (error_bins < 0.0) ? -error_bins : error_bins;
      end
      if (!float_model.locked) begin
        float_last_unlocked = n;
      end
    end
    float_error_bins = (float_model.frequency * 256.0) - line_bin;

    $sformat(label, "%s rolloff %0.2f level %0.0f dBFS line %0.3f start %0d gain %0d tap_shift %0d%s",
             kind_name(kind, 4), rolloff, level, line_bin, start_bin, source.gain, source.tap_shift,
             source.in_peak_list ? "" : " (not in the peak list)");
    if (!source.in_peak_list) begin
      not_listed++;
    end
    $display("%s: locked from %0d, error while locked %0.4f bin, final %0.5f bin, level %0d; real-valued loop locked from %0d, final %0.5f bin",
             label, last_unlocked, locked_error, error_bins, fixed_model.level, float_last_unlocked, float_error_bins);
    cases++;
    if (last_unlocked > worst_lock) begin
      worst_lock = last_unlocked;
    end
    if (locked_error > worst_error) begin
      worst_error = locked_error;
    end
    if (float_last_unlocked > float_worst_lock) begin
      float_worst_lock = float_last_unlocked;
    end
    if (last_unlocked >= LOCK_SAMPLES) begin
      $error("%s: locked not held from sample %0d", label, LOCK_SAMPLES);
      failures++;
    end
    if (locked_error > ERROR_BOUND_BINS) begin
      $error("%s: frequency error %0.4f bin while locked, above %0.2f", label, locked_error, ERROR_BOUND_BINS);
      failures++;
    end
    if (float_last_unlocked >= LOCK_SAMPLES) begin
      $error("%s: real-valued loop did not hold lock", label);
      failures++;
    end
  endtask

  initial begin
    kind_t kinds [3];
    real rolloffs [3];
    real levels [3];
    bit [63:0] state;
    real line_bin;
    real offset_bin;

    kinds = '{KIND_BPSK, KIND_QPSK, KIND_QAM16};
    rolloffs = '{0.2, 0.35, 0.5};
    levels = '{-3.0, -15.0, -30.0};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures = 0;
    cases = 0;
    worst_lock = 0;
    worst_error = 0.0;
    float_worst_lock = 0;
    not_listed = 0;
    state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'h1234_5678;

    foreach (kinds[m]) begin
      foreach (rolloffs[r]) begin
        foreach (levels[l]) begin
          state ^= state << 13;
          state ^= state >> 7;
          state ^= state << 17;
          line_bin = LOWEST_BIN + (HIGHEST_BIN - LOWEST_BIN) * (real'(state[31:0]) / (2.0 ** 32));
          offset_bin = -4.0 + 8.0 * (real'(state[63:32]) / (2.0 ** 32));
          run_case(kinds[m], rolloffs[r], levels[l], line_bin, offset_bin, longint'(state[47:16]));
        end
      end
    end

    $display("refiner model lock test, seed %0d: %0d cases, locked from sample %0d at worst (real-valued loop %0d), error while locked %0.4f bin at worst",
             seed, cases, worst_lock, float_worst_lock, worst_error);
    $display("%0d of %0d lines were not among the four lines of their dwell's peak list", not_listed, cases);
    if (failures != 0) begin
      $fatal(1, "refiner model lock test failed: %0d failures", failures);
    end
    $display("%0d passed, 0 failed", cases);
    $finish;
  end

endmodule
