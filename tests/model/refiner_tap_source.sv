// Refiner tap samples of one generated carrier, conditioned as the slice does.
package refiner_tap_source_pkg;

  import uvira_pkg::*;
  import carrier_gen_pkg::*;
  import cse_model_pkg::*;

  localparam int MEAN_SHIFT = 6;
  localparam int ENV_ACC_SHIFT = 6;

  function automatic real float24_value(logic [23:0] word);
    return real'(word[17:0]) * (2.0 ** word[23:18]);
  endfunction

  // TAP_SHIFT rule of the refiner section, from a line score and the dwell.
  function automatic int tap_shift_rule(real score, int frames, int acc_shift);
    real per_frame;
    real exponent;
    per_frame = score * (2.0 ** acc_shift) / frames;
    if (per_frame < 1.0) begin
      return 0;
    end
    exponent = $floor(0.5 * $ln(per_frame) / $ln(2.0)) - 4.0;
    if (exponent < 0.0) begin
      return 0;
    end
    if (exponent > 15.0) begin
      return 15;
    end
    return $rtoi(exponent);
  endfunction

  class refiner_tap_source;

    carrier_generator generator;
    int gain;
    int tap_shift;
    real line_score;
    real dc_power;
    bit in_peak_list;
    longint mean_sum;
    bit seeded;

    function new(carrier_config_t cfg);
      generator = new(cfg);
      seeded = 1'b0;
      in_peak_list = 1'b0;
    endfunction

    // One-frame estimate, then an |x|^2 dwell of the given frames through
    // the reference transform. The line score at the start bin is formed as
    // the peak search scores a line; in_peak_list tells whether the peak
    // list of the dwell holds that line among its four.
    function void prepare(int start_bin, int frames);
      sample_frame_t frame_i;
      sample_frame_t frame_q;
      power_frame_t power;
      power_frame_t sums;
      logic [31:0] words[5];
      longint neighbour;
      generator.next_frame(frame_i, frame_q);
      gain = estimate_gain(frame_i, frame_q);
      foreach (sums[k]) begin
        sums[k] = 0;
      end
      for (int f = 0; f < frames; f++) begin
        generator.next_frame(frame_i, frame_q);
        power = frame_power(frame_i, frame_q, MODE_ENV, gain);
        foreach (sums[k]) begin
          sums[k] += power[k] >> ENV_ACC_SHIFT;
        end
      end
      neighbour = (sums[start_bin - 1] > sums[start_bin + 1]) ? sums[start_bin - 1] : sums[start_bin + 1];
      line_score = real'(sums[start_bin] + neighbour);
      dc_power = real'(sums[0]);
      peak_words(sums, MODE_ENV, words);
      in_peak_list = 1'b0;
      for (int line = 1; line <= 4; line++) begin
        if (words[line] != 0 && int'(words[line][31:24]) == start_bin) begin
          in_peak_list = 1'b1;
        end
      end
      tap_shift = tap_shift_rule(line_score, frames, ENV_ACC_SHIFT);
    endfunction

    // Next tap sample: v = min(I*I + Q*Q, 32767) after gain, running mean
    // over 64 samples removed (the first sample seeds it and gives 0), then
    // shifted right by TAP_SHIFT.
    function shortint tap();
      int sample_i;
      int sample_q;
      int gained_i;
      int gained_q;
      int envelope;
      longint difference;
      generator.next(sample_i, sample_q);
      gained_i = apply_gain(sample_i, gain);
      gained_q = apply_gain(sample_q, gain);
      envelope = gained_i * gained_i + gained_q * gained_q;
      if (envelope > 32767) begin
        envelope = 32767;
      end
      if (!seeded) begin
        mean_sum = longint'(envelope) <<< MEAN_SHIFT;
        seeded = 1'b1;
        return 16'sd0;
      end
      difference = longint'(envelope) - (mean_sum >>> MEAN_SHIFT);
      mean_sum += difference;
      return shortint'(difference >>> tap_shift);
    endfunction

  endclass

endpackage
