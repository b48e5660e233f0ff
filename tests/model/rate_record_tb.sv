// How often the default start bin and the record's coarse symbol-rate bin lie on the symbol-rate line, by roll-off and dwell length.
module rate_record_tb;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;

  // GRID
  localparam int ROLLOFFS = 3;
  localparam int KINDS = 4;
  localparam int LEVELS = 3;
  localparam int PLACES = 3;
  localparam int LENGTHS = 4;
  localparam int CARRIERS_PER_ROLLOFF = KINDS * LEVELS * PLACES;
  localparam real LOWEST_BIN = 16.0;
  localparam real HIGHEST_BIN = 120.0;

  real rolloffs[ROLLOFFS] = '{0.2, 0.35, 0.5};
  kind_t kinds[KINDS] = '{KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16};
  real levels[LEVELS] = '{-3.0, -15.0, -30.0};
  int lengths[LENGTHS] = '{64, 256, 1024, 4096};

  // LEAST HITS OF THE SPECIFICATION, OF 36 CARRIERS
  // At roll-off 0.2 by dwell length, for the start bin and the record alike.
  // At 0.35 and 0.5 each must hit at least as often as release 1.1's, which
  // took line 1, on the same seed.
  int least_narrow[LENGTHS] = '{30, 34, 34, 34};

  int start_hits[ROLLOFFS][LENGTHS];
  int record_hits[ROLLOFFS][LENGTHS];
  int line1_hits[ROLLOFFS][LENGTHS];
  int line1_record_hits[ROLLOFFS][LENGTHS];
  int first_two_hits[ROLLOFFS][LENGTHS];
  int unclassified[ROLLOFFS][LENGTHS];

  // The line counts as found when the bin is one of the two bins around its
  // position. Bin 0 is no line.
  function automatic bit on_line(input logic [7:0] bin, input real line_bin);
    return bin != 8'd0 && real'(bin) > line_bin - 1.0 && real'(bin) < line_bin + 1.0;
  endfunction

  function automatic real fraction(input real value);
    return value - $floor(value);
  endfunction

  initial begin
    carrier_config_t cfg;
    carrier_generator generator;
    dwell_accumulator accumulator;
    sample_frame_t frame_i;
    sample_frame_t frame_q;
    carrier_words_t dwell[3];
    result_words_t words;
    peak_list_words_t peak_list;
    logic [2:0] class_code;
    logic [7:0] rate_bin;
    logic [7:0] record_bin;
    logic [7:0] start_bin;
    logic [7:0] rate_field;
    int seed;
    int rate_word;
    int index;
    int gain;
    int shift;
    int failures;
    real line_bin;
    real offset_bin;
    string start_bins;
    string record_bins;
    string line1_bins;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // The default start bin and the record's rate bin are read from result
    // word 0 [31:24], or from the word this plusarg names (1 reads line 1, as
    // release 1.1 did).
    if (!$value$plusargs("rate_word=%d", rate_word)) begin
      rate_word = 0;
    end
    if (rate_word < 0 || rate_word > 5) begin
      $fatal(1, "rate_record: rate_word %0d is not a result word with a bin field", rate_word);
    end
    failures = 0;
    accumulator = new();
    foreach (rolloffs[r]) begin
      foreach (lengths[d]) begin
        start_hits[r][d] = 0;
        record_hits[r][d] = 0;
        line1_hits[r][d] = 0;
        line1_record_hits[r][d] = 0;
        first_two_hits[r][d] = 0;
        unclassified[r][d] = 0;
      end
    end

    // CARRIERS
    // The carriers of the line position test (rate_line_tb). Each dwell length
    // is a census of its own from the carrier's first sample, so the |x|^2
    // dwell of each length sees the same frames as in that test.
    foreach (rolloffs[r]) begin
      for (int n = 0; n < CARRIERS_PER_ROLLOFF; n++) begin
        index = n;
        line_bin = LOWEST_BIN + (HIGHEST_BIN - LOWEST_BIN) * fraction(0.5 + index * 0.6180339887);
        offset_bin = -4.0 + 8.0 * fraction(0.5 + index * 0.7548776662);
        start_bins = "";
        record_bins = "";
        line1_bins = "";
        foreach (lengths[d]) begin
          cfg = default_config(kinds[n % KINDS], 1000 * seed + 100 * r + n);
          cfg.rolloff = rolloffs[r];
          cfg.symbol_rate = line_bin * BIN_WIDTH;
          cfg.offset = offset_bin * BIN_WIDTH;
          cfg.level_dbfs = levels[(n / KINDS) % LEVELS];
          generator = new(cfg);

          // CENSUS
          generator.next_frame(frame_i, frame_q);
          gain = estimate_gain(frame_i, frame_q);
          for (int mode = 0; mode < 3; mode++) begin
            shift = (mode == 0) ? ACC_SHIFT_DEFAULT[4:0] : (mode == 1) ? ACC_SHIFT_DEFAULT[12:8]
                                                                       : ACC_SHIFT_DEFAULT[20:16];
            accumulator.start(2'(mode), shift);
            for (int f = 0; f < lengths[d]; f++) begin
              generator.next_frame(frame_i, frame_q);
              accumulator.add_frame(0, frame_i, frame_q, gain);
            end
            accumulator.carrier_words(0, 1'b0, dwell[mode]);
          end
          words = result_words(dwell[0], dwell[1], dwell[2], gain);
          peak_list = peak_list_words(dwell[0], dwell[2]);
          classify(words, ACC_SHIFT_DEFAULT, THRESH_DEFAULT, class_code, rate_bin);

          // START BIN AND RECORD
          rate_field = words[rate_word][31:24];
          start_bin = rate_field;
          record_bin = rate_bin;
          if (rate_word == 0 && rate_bin != rate_field) begin
            $error("rolloff %0.2f carrier %0d, %0d frames: classifier rate bin %0d, result word 0 gives %0d",
                   rolloffs[r], n, lengths[d], rate_bin, rate_field);
            failures++;
          end

          // Release 1.1 wrote line 1's bin, and 0 for class none.
          if (rate_word != 0) begin
            record_bin = (class_code == CLASS_NONE) ? 8'd0 : rate_field;
          end

          // RATE FIELD OF THE BIN-0 WORDS
          // |x|^2 line 1 or line 2 (peak list word 6), 0 without a line, and
          // 0 in the x^2 and x^4 dwells.
          if (words[0][31:24] != (words[1] == 32'd0 ? 8'd0 : words[1][31:24])
              && (peak_list[6] == 32'd0 || words[0][31:24] != peak_list[6][31:24])) begin
            $error("rolloff %0.2f carrier %0d, %0d frames: result word 0 bin %0d is neither line 1 (%0d) nor line 2 (%0d)",
                   rolloffs[r], n, lengths[d], words[0][31:24], words[1][31:24], peak_list[6][31:24]);
            failures++;
          end
          if (words[2][31:24] != 8'd0 || words[4][31:24] != 8'd0) begin
            $error("rolloff %0.2f carrier %0d, %0d frames: x^2 or x^4 bin-0 word with bin %0d, %0d",
                   rolloffs[r], n, lengths[d], words[2][31:24], words[4][31:24]);
            failures++;
          end

          // COUNTS
          start_hits[r][d] += on_line(start_bin, line_bin);
          record_hits[r][d] += on_line(record_bin, line_bin);
          line1_hits[r][d] += on_line(words[1][31:24], line_bin);
          line1_record_hits[r][d] += (class_code != CLASS_NONE) && on_line(words[1][31:24], line_bin);
          first_two_hits[r][d] += on_line(words[1][31:24], line_bin) || on_line(peak_list[6][31:24], line_bin);
          unclassified[r][d] += (class_code == CLASS_NONE);
          start_bins = {start_bins, $sformatf(" %3d", start_bin)};
          record_bins = {record_bins, $sformatf(" %3d", record_bin)};
          line1_bins = {line1_bins, $sformatf(" %3d", words[1][31:24])};
        end
        $display("%-6s rolloff %0.2f %4.0f dBFS line %7.3f offset %6.3f: at 64/256/1024/4096 frames start bin%s, record%s, line 1%s",
                 kind_name(cfg.kind, 4), rolloffs[r], cfg.level_dbfs, line_bin, offset_bin, start_bins, record_bins,
                 line1_bins);
      end
    end

    // FIGURES
    // Start and record are this release's; line 1 and line 1 record are
    // release 1.1's start bin and record; none counts carriers of class none.
    $display("rate_record: seed %0d, start bin and record rate bin from result word %0d", seed, rate_word);
    $display("rolloff frames start line1 record line1_record line1or2 none");
    foreach (rolloffs[r]) begin
      foreach (lengths[d]) begin
        $display("%7.2f %6d %5d %5d %6d %12d %8d %4d", rolloffs[r], lengths[d], start_hits[r][d], line1_hits[r][d],
                 record_hits[r][d], line1_record_hits[r][d], first_two_hits[r][d], unclassified[r][d]);
        if (r == 0 && start_hits[r][d] < least_narrow[d]) begin
          $error("rolloff %0.2f, %0d frames: start bin on the line for %0d of %0d, below %0d", rolloffs[r], lengths[d],
                 start_hits[r][d], CARRIERS_PER_ROLLOFF, least_narrow[d]);
          failures++;
        end
        if (r == 0 && record_hits[r][d] < least_narrow[d]) begin
          $error("rolloff %0.2f, %0d frames: record on the line for %0d of %0d, below %0d", rolloffs[r], lengths[d],
                 record_hits[r][d], CARRIERS_PER_ROLLOFF, least_narrow[d]);
          failures++;
        end
        if (r != 0 && start_hits[r][d] < line1_hits[r][d]) begin
          $error("rolloff %0.2f, %0d frames: start bin on the line for %0d of %0d, below line 1's %0d", rolloffs[r],
                 lengths[d], start_hits[r][d], CARRIERS_PER_ROLLOFF, line1_hits[r][d]);
          failures++;
        end
        if (r != 0 && record_hits[r][d] < line1_record_hits[r][d]) begin
          $error("rolloff %0.2f, %0d frames: record on the line for %0d of %0d, below release 1.1's %0d", rolloffs[r],
                 lengths[d], record_hits[r][d], CARRIERS_PER_ROLLOFF, line1_record_hits[r][d]);
          failures++;
        end
      end
    end
    if (failures != 0) begin
      $fatal(1, "rate_record: %0d figures or words below the specification", failures);
    end
    $display("rate_record: seed %0d, %0d carriers, every figure met", seed, ROLLOFFS * CARRIERS_PER_ROLLOFF);
    $finish;
  end

endmodule
