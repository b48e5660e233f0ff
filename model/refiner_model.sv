// Bit-exact and behavioural models of the symbol-rate refiner loop.
package refiner_model_pkg;

  // LOOP CONSTANTS
  localparam int WINDOW_SAMPLES = 4096;
  localparam int WINDOW_SHIFT = 23;
  localparam int BLOCK_SAMPLES = 128;
  localparam int BLOCK_SHIFT = 12;
  localparam int LOCK_LEVEL = 10;
  localparam int UNLOCK_LEVEL = 6;
  localparam int CONFIRM_WINDOWS = 3;
  localparam longint OFFSET_MAX = (64'sd1 <<< 40) - 1;
  localparam longint OFFSET_MIN = -(64'sd1 <<< 40);
  localparam real PI = 3.14159265358979323846;
  localparam real SINE_AMPLITUDE = 2047.0;

  // REF_GAIN RESET FIELDS
  localparam int DEFAULT_ACQ_KP = 22;
  localparam int DEFAULT_ACQ_KI = 10;
  localparam int DEFAULT_TRK_KP = 21;
  localparam int DEFAULT_TRK_KI = 9;
  localparam int DEFAULT_FLL_KF = 14;

  // Quarter-wave entry i holds round(2047 sin(2 pi (i + 0.5) / 1024)).
  function automatic int quarter_sine(input int index);
    real value;
    value = SINE_AMPLITUDE * $sin(2.0 * PI * (real'(index) + 0.5) / 1024.0);
    return $rtoi(value + 0.5);
  endfunction

  function automatic longint clamp_offset(input longint value);
    if (value > OFFSET_MAX) begin
      return OFFSET_MAX;
    end
    if (value < OFFSET_MIN) begin
      return OFFSET_MIN;
    end
    return value;
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // BIT-EXACT MODEL
  class refiner_model;

    // gain fields
    int acq_kp;
    int acq_ki;
    int trk_kp;
    int trk_ki;
    int fll_kf;

    // loop state
    bit running;
    bit [31:0] base;
    bit [31:0] phase;
    longint offset;
    bit [31:0] step;
    bit [31:0] freq_word;
    bit tracking;
    int confirm;
    bit locked;
    int level;

    // lock window
    longint window_sum;
    int window_count;

    // frequency detector blocks
    longint block_i;
    longint block_q;
    int block_count;
    int phasor_i;
    int phasor_q;

    int quarter[256];

    function new();
      for (int i = 0; i < 256; i++) begin
        quarter[i] = quarter_sine(i);
      end
      set_gain(DEFAULT_ACQ_KP, DEFAULT_ACQ_KI, DEFAULT_TRK_KP, DEFAULT_TRK_KI, DEFAULT_FLL_KF);
      reset();
    endfunction

    function void set_gain(int a_kp, int a_ki, int t_kp, int t_ki, int f_kf);
      acq_kp = a_kp & 31;
      acq_ki = a_ki & 15;
      trk_kp = t_kp & 31;
      trk_ki = t_ki & 15;
      fll_kf = f_kf & 15;
    endfunction

    // Unpacks a REF_GAIN register word.
    function void set_gain_word(bit [31:0] word);
      set_gain(word[4:0], word[11:8], word[20:16], word[27:24], word[31:28]);
    endfunction

    function void clear_loop();
      phase = '0;
      offset = 0;
      step = '0;
      tracking = 1'b0;
      confirm = 0;
      locked = 1'b0;
      level = 0;
      window_sum = 0;
      window_count = 0;
      block_i = 0;
      block_q = 0;
      block_count = 0;
      phasor_i = 0;
      phasor_q = 0;
    endfunction

    function void reset();
      running = 1'b0;
      base = '0;
      freq_word = '0;
      clear_loop();
    endfunction

    function void start(bit [31:0] word);
      running = 1'b1;
      base = word;
      freq_word = word;
      clear_loop();
    endfunction

    // Sine and cosine of the phase, as the lookup returns them.
    function void lookup(bit [31:0] angle, output int minus_sine, output int cosine);
      bit [1:0] quadrant;
      bit [7:0] index;
      bit [7:0] mirrored;
      int sine_magnitude;
      int cosine_magnitude;
      quadrant = angle[31:30];
      index = angle[29:22];
      mirrored = ~index;
      sine_magnitude = quarter[quadrant[0] ? mirrored : index];
      cosine_magnitude = quarter[quadrant[0] ? index : mirrored];
      minus_sine = quadrant[1] ? sine_magnitude : -sine_magnitude;
      cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
    endfunction

    // Window verdict: tracking gains from the first strong window, locked
    // after CONFIRM_WINDOWS more windows that hold it.
    function void judge_window(int value);
      if (!tracking) begin
        if (value >= LOCK_LEVEL) begin
          tracking = 1'b1;
          confirm = 0;
        end
      end
      else if (value < UNLOCK_LEVEL) begin
        tracking = 1'b0;
        confirm = 0;
        locked = 1'b0;
      end
      else if (confirm < CONFIRM_WINDOWS) begin
        confirm++;
        locked = (confirm == CONFIRM_WINDOWS);
      end
    endfunction

    // One tap sample through the loop.
    function void sample(shortint tap);
      int minus_sine;
      int cosine;
      longint error;
      longint inphase;
      int kp;
      int ki;
      longint scaled;
      bit [63:0] scaled_bits;
      bit [31:0] proportional;
      bit [31:0] integral;
      longint cross_product;
      int current_i;
      int current_q;

      if (!running) begin
        return;
      end

      lookup(phase, minus_sine, cosine);
      error = longint'(tap) * minus_sine;
      inphase = longint'(tap) * cosine;

      kp = tracking ? trk_kp : acq_kp;
      ki = tracking ? trk_ki : acq_ki;
      scaled = error <<< kp;
      scaled_bits = scaled;
      proportional = scaled_bits[47:16];
      offset = clamp_offset(offset + (error <<< ki));

      integral = base + 32'(offset >>> 16);
      freq_word = integral;
      step = integral + proportional;
      phase = phase + step;

      window_sum += inphase;
      window_count++;
      if (window_count == WINDOW_SAMPLES) begin
        level = int'(window_sum >>> WINDOW_SHIFT);
        judge_window(level);
        window_sum = 0;
        window_count = 0;
      end

      block_i += inphase;
      block_q += error;
      block_count++;
      if (block_count == BLOCK_SAMPLES) begin
        current_i = saturate16(block_i >>> BLOCK_SHIFT);
        current_q = saturate16(block_q >>> BLOCK_SHIFT);
        cross_product = longint'(current_q) * phasor_i - longint'(current_i) * phasor_q;
        phasor_i = current_i;
        phasor_q = current_q;
        block_i = 0;
        block_q = 0;
        block_count = 0;
        if (!tracking) begin
          offset = clamp_offset(offset + (cross_product <<< fll_kf));
        end
      end
    endfunction

  endclass

  // BEHAVIOURAL MODEL
  // Same loop in real arithmetic: exact sine and cosine, no word widths,
  // phase and frequency in cycles per sample.
  class refiner_float_model;

    real proportional_gain [2];
    real integral_gain [2];
    real frequency_gain;

    bit running;
    real base;
    real phase;
    real offset;
    real frequency;
    bit tracking;
    int confirm;
    bit locked;
    real level;
    real window_sum;
    int window_count;
    real block_i;
    real block_q;
    int block_count;
    real phasor_i;
    real phasor_q;

    // Gains follow the fixed-point fields: a product of tap and unit
    // sine moves the word by 2047 * 2^(k-16) LSB, one LSB being 2^-32 cycle.
    function new(int a_kp = DEFAULT_ACQ_KP, int a_ki = DEFAULT_ACQ_KI, int t_kp = DEFAULT_TRK_KP,
                 int t_ki = DEFAULT_TRK_KI, int f_kf = DEFAULT_FLL_KF);
      proportional_gain[0] = SINE_AMPLITUDE * (2.0 ** (a_kp - 16)) / (2.0 ** 32);
      integral_gain[0] = SINE_AMPLITUDE * (2.0 ** (a_ki - 16)) / (2.0 ** 32);
      proportional_gain[1] = SINE_AMPLITUDE * (2.0 ** (t_kp - 16)) / (2.0 ** 32);
      integral_gain[1] = SINE_AMPLITUDE * (2.0 ** (t_ki - 16)) / (2.0 ** 32);
      frequency_gain = (2.0 ** (f_kf - 16)) / (2.0 ** 32);
      running = 1'b0;
    endfunction

    function void start(real start_frequency);
      running = 1'b1;
      base = start_frequency;
      phase = 0.0;
      offset = 0.0;
      frequency = start_frequency;
      tracking = 1'b0;
      confirm = 0;
      locked = 1'b0;
      level = 0.0;
      window_sum = 0.0;
      window_count = 0;
      block_i = 0.0;
      block_q = 0.0;
      block_count = 0;
      phasor_i = 0.0;
      phasor_q = 0.0;
    endfunction

    function real limit(real value);
      real bound;
      bound = 1.0 / 256.0;
      if (value > bound) begin
        return bound;
      end
      if (value < -bound) begin
        return -bound;
      end
      return value;
    endfunction

    function void judge_window(real value);
      if (!tracking) begin
        if (value >= LOCK_LEVEL) begin
          tracking = 1'b1;
          confirm = 0;
        end
      end
      else if (value < UNLOCK_LEVEL) begin
        tracking = 1'b0;
        confirm = 0;
        locked = 1'b0;
      end
      else if (confirm < CONFIRM_WINDOWS) begin
        confirm++;
        locked = (confirm == CONFIRM_WINDOWS);
      end
    endfunction

    function void sample(real tap);
      real error;
      real inphase;
      int gear;
      real current_i;
      real current_q;
      real cross_product;

      if (!running) begin
        return;
      end

      error = -tap * $sin(2.0 * PI * phase);
      inphase = tap * $cos(2.0 * PI * phase);
      gear = tracking ? 1 : 0;
      offset = limit(offset + integral_gain[gear] * error);
      frequency = base + offset;
      phase = phase + frequency + proportional_gain[gear] * error;
      phase = phase - $floor(phase);

      window_sum += inphase;
      window_count++;
      if (window_count == WINDOW_SAMPLES) begin
        level = window_sum / WINDOW_SAMPLES;
        judge_window(level);
        window_sum = 0.0;
        window_count = 0;
      end

      block_i += inphase * SINE_AMPLITUDE;
      block_q += error * SINE_AMPLITUDE;
      block_count++;
      if (block_count == BLOCK_SAMPLES) begin
        current_i = block_i / (2.0 ** BLOCK_SHIFT);
        current_q = block_q / (2.0 ** BLOCK_SHIFT);
        cross_product = current_q * phasor_i - current_i * phasor_q;
        phasor_i = current_i;
        phasor_q = current_q;
        block_i = 0.0;
        block_q = 0.0;
        block_count = 0;
        if (!tracking) begin
          offset = limit(offset + frequency_gain * cross_product);
        end
      end
    endfunction

  endclass

endpackage
