// Checks the reference model's arithmetic and the carrier generator against independent calculations.
module model_check_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;

  int failures = 0;

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want) begin
      $error("%s: got %0d, expected %0d", what, got, want);
      failures++;
    end
  endtask

  // FLOAT24
  task automatic check_float24();
    expect_equal("float24 of 0", float24(0), 0);
    expect_equal("float24 of 2^18-1", float24(262143), 262143);
    expect_equal("float24 of 2^18", float24(262144), {6'd1, 18'd131072});
    expect_equal("float24 of 2^18+1", float24(262145), {6'd1, 18'd131072});
    expect_equal("float24 of 2^33-1", float24(64'h1_FFFF_FFFF), {6'd15, 18'h3FFFF});
  endtask

  // LOGARITHM
  task automatic check_logarithm();
    for (int i = 0; i < 64; i++) begin
      expect_equal($sformatf("log table %0d", i), LOG_TABLE[i], round_away(64.0 * $ln(1.0 + i / 64.0) / $ln(2.0)));
    end
    expect_equal("log of 1", log2_units(1), 0);
    expect_equal("log of 3", log2_units(3), 64 + LOG_TABLE[32]);
    expect_equal("log of FLOAT24 2^33 - 1", float24_log({6'd15, 18'h3FFFF}), 64 * 32 + LOG_TABLE[63]);
  endtask

  // GAIN AND ESTIMATE
  task automatic check_gain();
    sample_frame_t frame_i;
    sample_frame_t frame_q;
    expect_equal("gain +3", apply_gain(100, 3), 800);
    expect_equal("gain +3 saturates", apply_gain(300, 3), 2047);
    expect_equal("gain +3 saturates low", apply_gain(-300, 3), -2048);
    expect_equal("gain -2 rounds half up", apply_gain(6, -2), 2);
    expect_equal("gain -2 negative half", apply_gain(-6, -2), -1);
    expect_equal("gain -2 negative", apply_gain(-7, -2), -2);
    expect_equal("gain -8", apply_gain(2047, -8), 8);

    // mean 1024 (bit 10) keeps gain 0; mean 2048 needs -1; mean 256 needs +1
    for (int n = 0; n < BINS; n++) begin
      frame_i[n] = 32;
      frame_q[n] = 0;
    end
    expect_equal("estimate at 2^10", estimate_gain(frame_i, frame_q), 0);
    for (int n = 0; n < BINS; n++) begin
      frame_q[n] = 32;
    end
    expect_equal("estimate at 2^11", estimate_gain(frame_i, frame_q), -1);
    for (int n = 0; n < BINS; n++) begin
      frame_i[n] = 16;
      frame_q[n] = 0;
    end
    expect_equal("estimate at 2^8", estimate_gain(frame_i, frame_q), 1);
    for (int n = 0; n < BINS; n++) begin
      frame_i[n] = 0;
    end
    expect_equal("estimate of silence", estimate_gain(frame_i, frame_q), 5);
    for (int n = 0; n < BINS; n++) begin
      frame_i[n] = -2048;
      frame_q[n] = -2048;
    end
    expect_equal("estimate at full scale", estimate_gain(frame_i, frame_q), -7);
  endtask

  // NONLINEAR UNIT
  task automatic check_nonlinear();
    int out_i;
    int out_q;
    nonlinear(MODE_ENV, 100, -50, out_i, out_q);
    expect_equal("env value", out_i, 12500);
    expect_equal("env quadrature", out_q, 0);
    nonlinear(MODE_ENV, 200, 0, out_i, out_q);
    expect_equal("env saturates", out_i, 32767);
    nonlinear(MODE_SQ, -2048, -2048, out_i, out_q);
    expect_equal("square real at corner", out_i, 0);
    expect_equal("square imaginary saturates", out_q, 32767);
    nonlinear(MODE_SQ, 30, 40, out_i, out_q);
    expect_equal("square real", out_i, -700);
    expect_equal("square imaginary", out_q, 2400);
    nonlinear(MODE_QUAD, 30, 40, out_i, out_q);
    expect_equal("fourth power real", out_i, (-700 * -700 - 2400 * 2400 + 512) >>> 10);
    expect_equal("fourth power imaginary", out_q, (2 * -700 * 2400 + 512) >>> 10);
    nonlinear(MODE_QUAD, 300, 0, out_i, out_q);
    expect_equal("fourth power saturates", out_i, 32767);
  endtask

  // TRANSFORM
  // Against a direct DFT scaled by 1/256, with inputs of at most 2^14 per
  // component so that no rotation saturates. A stage adds at most about two
  // LSB of error to a point and later stages average errors, so no bin may
  // be off by more than 6 LSB and the rms error over a frame stays below 1.5.
  task automatic check_transform();
    sample_frame_t point_re;
    sample_frame_t point_im;
    power_frame_t power;
    logic [31:0] seed_state;
    real exact_re;
    real exact_im;
    real angle;
    real amplitude;
    real error;
    real error_sum;
    seed_state = 32'h1234_5678;
    for (int trial = 0; trial < 4; trial++) begin
      for (int n = 0; n < BINS; n++) begin
        seed_state = seed_state * 1664525 + 1013904223;
        point_re[n] = int'(seed_state[31:16]) - 32768;
        seed_state = seed_state * 1664525 + 1013904223;
        point_im[n] = int'(seed_state[31:16]) - 32768;
        point_re[n] = point_re[n] / ((trial == 0) ? 64 : 2);
        point_im[n] = point_im[n] / ((trial == 0) ? 64 : 2);
      end
      power = transform_power(point_re, point_im);
      error_sum = 0.0;
      for (int k = 0; k < BINS; k++) begin
        exact_re = 0.0;
        exact_im = 0.0;
        for (int n = 0; n < BINS; n++) begin
          angle = -2.0 * PI * ((n * k) % BINS) / BINS;
          exact_re += point_re[n] * $cos(angle) - point_im[n] * $sin(angle);
          exact_im += point_re[n] * $sin(angle) + point_im[n] * $cos(angle);
        end
        amplitude = $sqrt(exact_re * exact_re + exact_im * exact_im) / BINS;
        error = $sqrt(real'(power[k])) - amplitude;
        error_sum += error * error;
        if (error > 6.0 || error < -6.0) begin
          $error("transform trial %0d bin %0d: amplitude %f, exact %f", trial, k, $sqrt(real'(power[k])), amplitude);
          failures++;
        end
      end
      if (error_sum / BINS > 1.5 * 1.5) begin
        $error("transform trial %0d: rms error %f", trial, $sqrt(error_sum / BINS));
        failures++;
      end
    end

    // impulses: 25600 halves exactly to 100 in every bin, and 383 - j383
    // ends at 2 - j1 in every bin through the +1 of each stage's rounding
    for (int n = 0; n < BINS; n++) begin
      point_re[n] = 0;
      point_im[n] = 0;
    end
    point_re[0] = 25600;
    power = transform_power(point_re, point_im);
    for (int k = 0; k < BINS; k++) begin
      expect_equal($sformatf("impulse bin %0d", k), power[k], 100 * 100);
    end
    point_re[0] = 383;
    point_im[0] = -383;
    power = transform_power(point_re, point_im);
    for (int k = 0; k < BINS; k++) begin
      expect_equal($sformatf("small impulse bin %0d", k), power[k], 2 * 2 + 1 * 1);
    end
  endtask

  // PEAK SEARCH
  task automatic check_peaks();
    power_frame_t sums;
    logic [31:0] words[5];
    for (int k = 0; k < BINS; k++) begin
      sums[k] = 10;
    end
    sums[0] = 5000;
    sums[1] = 20;
    sums[40] = 300;
    sums[41] = 100;
    sums[60] = 300;
    sums[59] = 100;
    sums[100] = 200;
    sums[130] = 900;
    sums[255] = 700;
    sums[254] = 50;

    // |x|^2: bins 2..127 only; equal scores keep the lower bin first. Lines 1 and 2
    // both rank 400 - 20 = 380, and 2 x 380 >= 380 makes line 2 at 60 the
    // symbol-rate line.
    peak_words(sums, MODE_ENV, words);
    expect_equal("env bin-0 word", words[0], {8'd60, float24(5000)});
    expect_equal("env line 1", words[1], {8'd40, float24(400)});
    expect_equal("env line 2", words[2], {8'd60, float24(400)});
    expect_equal("env line 3", words[3], {8'd100, float24(210)});
    expect_equal("env line 4", words[4], 0);

    // x^2: bin 0 and the wrap-around are candidates
    peak_words(sums, MODE_SQ, words);
    expect_equal("square bin-0 word", words[0], {8'd0, float24(5000)});
    expect_equal("square line 1", words[1], {8'd0, float24(5700)});
    expect_equal("square line 2", words[2], {8'd130, float24(910)});
    expect_equal("square line 3", words[3], {8'd40, float24(400)});
    expect_equal("square line 4", words[4], {8'd60, float24(400)});

    // flat spectrum: no local maximum except where P[k] > P[k-1]
    for (int k = 0; k < BINS; k++) begin
      sums[k] = 7;
    end
    peak_words(sums, MODE_QUAD, words);
    expect_equal("flat bin-0", words[0], {8'd0, float24(7)});
    expect_equal("flat line 1", words[1], 0);
    peak_words(sums, MODE_ENV, words);
    expect_equal("flat env bin-0", words[0], {8'd0, float24(7)});

    // symbol-rate bin: line 1 at 43 ranks 90 - 49 - 45 = -4 and line 2 at 45
    // ranks 85 - 50 - 0 = 35, so line 2 is the symbol-rate line
    for (int k = 0; k < BINS; k++) begin
      sums[k] = 0;
    end
    sums[41] = 49;
    sums[42] = 10;
    sums[43] = 50;
    sums[44] = 40;
    sums[45] = 45;
    peak_words(sums, MODE_ENV, words);
    expect_equal("rate line 1", words[1], {8'd43, float24(90)});
    expect_equal("rate line 2", words[2], {8'd45, float24(85)});
    expect_equal("rate bin-0 word", words[0], {8'd45, 24'd0});
    peak_words(sums, 2'd3, words);
    expect_equal("rate bin-0 word in mode 3", words[0], {8'd45, 24'd0});
    peak_words(sums, MODE_QUAD, words);
    expect_equal("rate bin-0 word in x^4", words[0], 0);
    peak_words(sums, MODE_SQ, words);
    expect_equal("rate bin-0 word in x^2", words[0], 0);

    // 2 R2 = R1: spikes 200 at 30 and 100 at 80 rank as their height, and
    // 2 x 100 = 200 makes line 2 at 80 the symbol-rate line. With 201 at 30,
    // 200 < 201 leaves line 1.
    for (int k = 0; k < BINS; k++) begin
      sums[k] = 0;
    end
    sums[30] = 200;
    sums[80] = 100;
    peak_words(sums, MODE_ENV, words);
    expect_equal("edge bin-0 word", words[0], {8'd80, 24'd0});
    sums[30] = 201;
    peak_words(sums, MODE_ENV, words);
    expect_equal("edge less one bin-0 word", words[0], {8'd30, 24'd0});

    // line 2 below line 1: spikes 200 at 80 (R1 = 200) and 100 at 30 (R2 =
    // 100) meet 2 x 100 >= 200, but bin 30 lies below bin 80, so line 1
    sums[30] = 100;
    sums[80] = 200;
    peak_words(sums, MODE_ENV, words);
    expect_equal("below line 1", words[1], {8'd80, float24(200)});
    expect_equal("below line 2", words[2], {8'd30, float24(100)});
    expect_equal("below bin-0 word", words[0], {8'd80, 24'd0});

    // both ranks negative: plateau 100 with 84, 110, 84 at 59 to 61. Bin 60
    // has S = 194 and R = 194 - 200 = -6, bin 62 S = 200 and R = 200 - 110
    // - 100 = -10. Line 1 is 62 and 2 x -6 = -12 < -10 keeps it.
    for (int k = 0; k < BINS; k++) begin
      sums[k] = 100;
    end
    sums[59] = 84;
    sums[60] = 110;
    sums[61] = 84;
    peak_words(sums, MODE_ENV, words);
    expect_equal("negative line 1", words[1], {8'd62, float24(200)});
    expect_equal("negative line 2", words[2], {8'd60, float24(194)});
    expect_equal("negative bin-0 word", words[0], {8'd62, float24(100)});
  endtask

  // ACCUMULATOR
  task automatic check_accumulator();
    dwell_accumulator accumulator;
    power_frame_t power;
    carrier_words_t words;
    accumulator = new();
    accumulator.start(MODE_SQ, 4);
    for (int k = 0; k < BINS; k++) begin
      power[k] = 0;
    end
    power[3] = 64'd1 << 31;
    accumulator.add_power(2, power);
    expect_equal("shifted add", accumulator.sums[2][3], 64'd1 << 27);
    for (int f = 0; f < 30; f++) begin
      accumulator.add_power(2, power);
    end
    expect_equal("sum below saturation", accumulator.sums[2][3], 31 * (64'd1 << 27));
    expect_equal("no flag below saturation", accumulator.saturated[2], 0);
    accumulator.add_power(2, power);
    accumulator.carrier_words(2, 1'b0, words);
    expect_equal("saturated sum", accumulator.sums[2][3], SUM_MAX);
    expect_equal("status word", words[5], {17'd0, 1'b0, 1'b1, 13'd32});
    accumulator.carrier_words(5, 1'b1, words);
    expect_equal("carrier without frames, bin-0", words[0], 0);
    expect_equal("carrier without frames, status", words[5], {17'd0, 1'b1, 1'b0, 13'd0});
  endtask

  // CARRIERS
  task automatic check_carriers();
    carrier_config_t cfg;
    carrier_generator first;
    carrier_generator second;
    carrier_stream stream;
    int value_i;
    int value_q;
    int other_i;
    int other_q;
    real total;
    real expected;
    bit valid;
    logic [2:0] tag;
    logic [11:0] sample_i;
    logic [11:0] sample_q;

    cfg = default_config(KIND_QAM16, 11);
    first = new(cfg);
    second = new(cfg);
    for (int n = 0; n < 1000; n++) begin
      first.next(value_i, value_q);
      second.next(other_i, other_q);
      expect_equal("repeatable I", value_i, other_i);
      expect_equal("repeatable Q", value_q, other_q);
    end

    // mean power within 0.5 dB of the level
    cfg = default_config(KIND_PSK8, 12);
    cfg.level_dbfs = -20.0;
    cfg.snr_db = NO_NOISE;
    first = new(cfg);
    total = 0.0;
    for (int n = 0; n < 65536; n++) begin
      first.next(value_i, value_q);
      total += real'(value_i) * value_i + real'(value_q) * value_q;
    end
    expected = FULL_SCALE * FULL_SCALE * 0.01;
    if (total / 65536.0 > expected * 1.122 || total / 65536.0 < expected / 1.122) begin
      $error("carrier power %f, expected %f", total / 65536.0, expected);
      failures++;
    end

    // tags in turn, absent tag without valid
    stream = new();
    for (int c = 0; c < CARRIERS; c++) begin
      cfg = default_config((c == 3) ? KIND_ABSENT : KIND_BPSK, c);
      first = new(cfg);
      stream.set_carrier(c, first);
    end
    for (int n = 0; n < 24; n++) begin
      stream.next(valid, tag, sample_i, sample_q);
      expect_equal("stream tag", tag, n % CARRIERS);
      expect_equal("stream valid", valid, (n % CARRIERS) != 3);
    end
  endtask

  initial begin
    check_float24();
    check_logarithm();
    check_gain();
    check_nonlinear();
    check_transform();
    check_peaks();
    check_accumulator();
    check_carriers();
    if (failures == 0) begin
      $display("model_check: 0 failures");
    end else begin
      $fatal(1, "model_check: %0d failures", failures);
    end
    $finish;
  end

endmodule
