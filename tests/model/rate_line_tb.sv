// How often the |x|^2 dwell's peak list holds the symbol-rate line, by roll-off and dwell length.
module rate_line_tb;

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
  localparam real REFINER_LOWEST_BIN = 32.0;
  localparam int ENV_ACC_SHIFT = 6;

  real rolloffs[ROLLOFFS] = '{0.2, 0.35, 0.5};
  kind_t kinds[KINDS] = '{KIND_BPSK, KIND_QPSK, KIND_PSK8, KIND_QAM16};
  real levels[LEVELS] = '{-3.0, -15.0, -30.0};
  int lengths[LENGTHS] = '{64, 256, 1024, 4096};

  // LEAST HITS OF THE SPECIFICATION, OF 36 CARRIERS
  // Rows are roll-offs, columns dwell lengths.
  int least_listed[ROLLOFFS][LENGTHS] = '{'{34, 36, 36, 36}, '{36, 36, 36, 36}, '{36, 36, 36, 36}};
  int least_first[ROLLOFFS][LENGTHS] = '{'{2, 2, 2, 2}, '{26, 30, 30, 30}, '{35, 36, 36, 36}};
  int least_first_two[ROLLOFFS][LENGTHS] = '{'{32, 35, 35, 36}, '{36, 36, 36, 36}, '{36, 36, 36, 36}};

  // TOP OF THE RANGE
  // Lines at 120 bins and from 126.4 to 127.4 bins, where bin 129 mirrors bin
  // 127: every kind three times at roll-off 0.2, offset 1.3 bins, -15 dBFS and
  // 256 frames. Each position must be listed for all 12.
  localparam int EDGE_PLACES = 12;
  localparam int EDGE_REPEATS = 3;
  localparam int EDGE_CARRIERS = KINDS * EDGE_REPEATS;
  localparam int EDGE_FRAMES = 256;
  localparam real EDGE_OFFSET_BIN = 1.3;
  localparam real EDGE_LEVEL = -15.0;
  localparam real EDGE_ROLLOFF = 0.2;
  real edge_bins[EDGE_PLACES] = '{120.0, 126.4, 126.5, 126.6, 126.7, 126.8, 126.9, 127.0, 127.1, 127.2, 127.3, 127.4};
  int least_edge_listed = 12;
  int edge_listed[EDGE_PLACES];

  int listed[ROLLOFFS][LENGTHS];
  int first[ROLLOFFS][LENGTHS];
  int first_two[ROLLOFFS][LENGTHS];
  int refiner_listed[ROLLOFFS][LENGTHS];
  int refiner_first[ROLLOFFS][LENGTHS];
  int refiner_first_two[ROLLOFFS][LENGTHS];
  int refiner_carriers[ROLLOFFS];

  // The line counts as found when the listed bin is one of the two bins
  // around its position.
  function automatic bit is_line(input logic [31:0] word, input real line_bin);
    int bin;
    bin = int'(word[31:24]);
    return word != 32'd0 && real'(bin) > line_bin - 1.0 && real'(bin) < line_bin + 1.0;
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
    carrier_words_t words;
    int seed;
    int index;
    int gain;
    int length_index;
    int failures;
    bit found;
    real line_bin;
    real offset_bin;
    string places;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures = 0;
    accumulator = new();
    foreach (rolloffs[r]) begin
      refiner_carriers[r] = 0;
      foreach (lengths[d]) begin
        listed[r][d] = 0;
        first[r][d] = 0;
        first_two[r][d] = 0;
        refiner_listed[r][d] = 0;
        refiner_first[r][d] = 0;
        refiner_first_two[r][d] = 0;
      end
    end

    // CARRIERS
    // Line positions and offsets follow fixed low-discrepancy sequences over
    // 16 to 120 bins and -4 to +4 bins; the seed sets symbols and noise.
    foreach (rolloffs[r]) begin
      for (int n = 0; n < CARRIERS_PER_ROLLOFF; n++) begin
        index = n;
        line_bin = LOWEST_BIN + (HIGHEST_BIN - LOWEST_BIN) * fraction(0.5 + index * 0.6180339887);
        offset_bin = -4.0 + 8.0 * fraction(0.5 + index * 0.7548776662);
        cfg = default_config(kinds[n % KINDS], 1000 * seed + 100 * r + n);
        cfg.rolloff = rolloffs[r];
        cfg.symbol_rate = line_bin * BIN_WIDTH;
        cfg.offset = offset_bin * BIN_WIDTH;
        cfg.level_dbfs = levels[(n / KINDS) % LEVELS];
        generator = new(cfg);
        generator.next_frame(frame_i, frame_q);
        gain = estimate_gain(frame_i, frame_q);
        if (line_bin >= REFINER_LOWEST_BIN) begin
          refiner_carriers[r]++;
        end

        // NESTED DWELLS
        // The dwell of each length is the first frames of one 4,096-frame run.
        accumulator.start(MODE_ENV, ENV_ACC_SHIFT);
        length_index = 0;
        places = "";
        for (int f = 1; f <= lengths[LENGTHS - 1]; f++) begin
          generator.next_frame(frame_i, frame_q);
          accumulator.add_frame(0, frame_i, frame_q, gain);
          if (f == lengths[length_index]) begin
            accumulator.carrier_words(0, 1'b0, words);
            found = 1'b0;
            for (int line = 1; line <= 4; line++) begin
              if (is_line(words[line], line_bin)) begin
                found = 1'b1;
                places = {places, $sformatf(" %0d", line)};
              end
            end
            if (!found) begin
              places = {places, " -"};
            end
            listed[r][length_index] += found;
            first[r][length_index] += is_line(words[1], line_bin);
            first_two[r][length_index] += is_line(words[1], line_bin) || is_line(words[2], line_bin);
            if (line_bin >= REFINER_LOWEST_BIN) begin
              refiner_listed[r][length_index] += found;
              refiner_first[r][length_index] += is_line(words[1], line_bin);
              refiner_first_two[r][length_index] += is_line(words[1], line_bin) || is_line(words[2], line_bin);
            end
            length_index++;
          end
        end
        $display("%-6s rolloff %0.2f %4.0f dBFS line %7.3f offset %6.3f: line place at 64/256/1024/4096 frames%s",
                 kind_name(cfg.kind, 4), rolloffs[r], cfg.level_dbfs, line_bin, offset_bin, places);
      end
    end

    // CARRIERS AT THE TOP OF THE RANGE
    foreach (edge_bins[p]) begin
      edge_listed[p] = 0;
      places = "";
      for (int n = 0; n < EDGE_CARRIERS; n++) begin
        line_bin = edge_bins[p];
        cfg = default_config(kinds[n % KINDS], 1000 * seed + 400 + EDGE_CARRIERS * p + n);
        cfg.rolloff = EDGE_ROLLOFF;
        cfg.symbol_rate = line_bin * BIN_WIDTH;
        cfg.offset = EDGE_OFFSET_BIN * BIN_WIDTH;
        cfg.level_dbfs = EDGE_LEVEL;
        generator = new(cfg);
        generator.next_frame(frame_i, frame_q);
        gain = estimate_gain(frame_i, frame_q);
        accumulator.start(MODE_ENV, ENV_ACC_SHIFT);
        for (int f = 1; f <= EDGE_FRAMES; f++) begin
          generator.next_frame(frame_i, frame_q);
          accumulator.add_frame(0, frame_i, frame_q, gain);
        end
        accumulator.carrier_words(0, 1'b0, words);
        found = 1'b0;
        for (int line = 1; line <= 4; line++) begin
          if (is_line(words[line], line_bin)) begin
            found = 1'b1;
            places = {places, $sformatf(" %0d", line)};
          end
        end
        if (!found) begin
          places = {places, " -"};
        end
        edge_listed[p] += found;
      end
      $display("line %7.3f rolloff %0.2f offset %0.1f, %0d frames: line place by carrier%s",
               edge_bins[p], EDGE_ROLLOFF, EDGE_OFFSET_BIN, EDGE_FRAMES, places);
    end

    // FIGURES
    foreach (edge_bins[p]) begin
      $display("line %7.3f bins, %0d frames: in the list %2d of %0d", edge_bins[p], EDGE_FRAMES, edge_listed[p],
               EDGE_CARRIERS);
      if (edge_listed[p] < least_edge_listed) begin
        $error("line %0.3f bins: %0d in the list, below %0d", edge_bins[p], edge_listed[p], least_edge_listed);
        failures++;
      end
    end
    foreach (rolloffs[r]) begin
      foreach (lengths[d]) begin
        $display("rolloff %0.2f, %4d frames: in the list %2d of %0d, line 1 %2d, line 1 or 2 %2d (bins 32 and up: %2d, %2d and %2d of %0d)",
                 rolloffs[r], lengths[d], listed[r][d], CARRIERS_PER_ROLLOFF, first[r][d], first_two[r][d],
                 refiner_listed[r][d], refiner_first[r][d], refiner_first_two[r][d], refiner_carriers[r]);
        if (listed[r][d] < least_listed[r][d] || first[r][d] < least_first[r][d]
            || first_two[r][d] < least_first_two[r][d]) begin
          $error("rolloff %0.2f, %0d frames: %0d in the list, %0d as line 1 and %0d as line 1 or 2, below %0d, %0d and %0d",
                 rolloffs[r], lengths[d], listed[r][d], first[r][d], first_two[r][d], least_listed[r][d],
                 least_first[r][d], least_first_two[r][d]);
          failures++;
        end
      end
    end
    if (failures != 0) begin
      $fatal(1, "rate_line: %0d figures below the specification", failures);
    end
    $display("rate_line: seed %0d, %0d carriers, every figure met", seed,
             ROLLOFFS * CARRIERS_PER_ROLLOFF + EDGE_PLACES * EDGE_CARRIERS);
    $finish;
  end

endmodule
