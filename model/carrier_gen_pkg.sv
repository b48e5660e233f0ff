// Test carriers of every census class and the eight-carrier stream that carries them.
//
// USAGE
//   cfg = default_config(KIND_QPSK, seed)     then set cfg.symbol_rate, cfg.offset, ...
//   gen = new(cfg)
//   gen.next(i, q)                            next 12-bit sample of the carrier
//   gen.next_frame(frame_i, frame_q)          next 256 samples
//   stream = new(); stream.set_carrier(tag, gen)   (null: tag absent)
//   stream.next(valid, tag, i, q)             one stream cycle, tags 0..7 in turn
//   expected_class(kind)                      census class code of a kind
// Each carrier has its own random source, so a carrier's samples depend only
// on its configuration and seed.
package carrier_gen_pkg;

  import uvira_pkg::*;

  localparam real SAMPLE_RATE = 16.25e6;        // one carrier, 130 MHz / 8
  localparam real BIN_WIDTH = SAMPLE_RATE / 256.0;
  localparam real FULL_SCALE = 2047.0;
  localparam real PI = 3.14159265358979323846;
  localparam int PULSE_SPAN = 8;                // pulse taps each side, in symbols
  localparam int PULSE_STEPS = 64;              // table points per symbol
  localparam int HISTORY = 20;                  // symbols kept, at least 2 * PULSE_SPAN + 1
  localparam real NO_NOISE = 200.0;             // snr_db at or above this adds no noise

  typedef enum int {
    KIND_ABSENT,
    KIND_NOISE,
    KIND_ASK,
    KIND_BFSK,
    KIND_BPSK,
    KIND_QPSK,
    KIND_PSK8,
    KIND_QAM16
  } kind_t;

  typedef struct {
    kind_t  kind;
    int     levels;                             // ASK levels: 2, 4 or 8
    real    symbol_rate;                        // Bd
    real    offset;                             // carrier offset, Hz
    real    level_dbfs;                         // signal power against a full-scale tone
    real    snr_db;                             // signal to noise power in the sampled band
    real    rolloff;                            // pulse roll-off
    bit     root;                               // 1 root-raised-cosine, 0 raised-cosine
    real    tone_spacing;                       // BFSK tone spacing, in symbol rates
    longint seed;
  } carrier_config_t;

  function automatic carrier_config_t default_config(input kind_t kind, input longint seed);
    carrier_config_t cfg;
    cfg.kind = kind;
    cfg.levels = 4;
    cfg.symbol_rate = 1.0e6;
    cfg.offset = 0.0;
    cfg.level_dbfs = -12.0;
    cfg.snr_db = 30.0;
    cfg.rolloff = 0.35;
    cfg.root = 1'b1;
    cfg.tone_spacing = 0.833;
    cfg.seed = seed;
    return cfg;
  endfunction

  function automatic logic [2:0] expected_class(input kind_t kind);
    case (kind)
      KIND_ASK: return 3'd1;
      KIND_BFSK: return 3'd2;
      KIND_BPSK: return 3'd3;
      KIND_QPSK: return 3'd4;
      KIND_PSK8: return 3'd5;
      KIND_QAM16: return 3'd6;
      default: return 3'd0;
    endcase
  endfunction

  function automatic string kind_name(input kind_t kind, input int levels);
    case (kind)
      KIND_ABSENT: return "absent";
      KIND_NOISE: return "noise";
      KIND_ASK: return $sformatf("%0d-ASK", levels);
      KIND_BFSK: return "BFSK";
      KIND_BPSK: return "BPSK";
      KIND_QPSK: return "QPSK";
      KIND_PSK8: return "8PSK";
      default: return "16-QAM";
    endcase
  endfunction

  // RAISED-COSINE PULSE
  // p(u) = sinc(u) cos(pi beta u) / (1 - (2 beta u)^2), u in symbols.
  function automatic real raised_cosine(input real u, input real beta);
    real sinc;
    real denominator;
    if (u == 0.0) begin
      return 1.0;
    end
    sinc = $sin(PI * u) / (PI * u);
    denominator = 1.0 - (2.0 * beta * u) * (2.0 * beta * u);
    if (denominator < 1.0e-9 && denominator > -1.0e-9) begin
      return (PI / 4.0) * $sin(PI / (2.0 * beta)) / (PI / (2.0 * beta));
    end
    return sinc * $cos(PI * beta * u) / denominator;
  endfunction

  // h(u) = (sin(pi u (1 - beta)) + 4 beta u cos(pi u (1 + beta)))
  //        / (pi u (1 - (4 beta u)^2)), u in symbols.
  function automatic real root_raised_cosine(input real u, input real beta);
    real denominator;
    if (u == 0.0) begin
      return 1.0 - beta + 4.0 * beta / PI;
    end
    denominator = PI * u * (1.0 - (4.0 * beta * u) * (4.0 * beta * u));
    if (denominator < 1.0e-9 && denominator > -1.0e-9) begin
      return beta / $sqrt(2.0) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * beta))
                                 + (1.0 - 2.0 / PI) * $cos(PI / (4.0 * beta)));
    end
    return ($sin(PI * u * (1.0 - beta)) + 4.0 * beta * u * $cos(PI * u * (1.0 + beta))) / denominator;
  endfunction

  // CARRIER
  // Every kind is a sequence of symbols a_k shaped by the raised-cosine pulse,
  // s(t) = sum a_k p(t/T - k), turned to the carrier offset. ASK takes
  // unipolar levels 0..M-1; BFSK uses s(t) as the switch between two
  // free-running oscillators.
  class carrier_generator;
    carrier_config_t cfg;
    logic [63:0] state;
    real pulse[2 * PULSE_SPAN * PULSE_STEPS + 1];
    real history_re[HISTORY];
    real history_im[HISTORY];
    longint next_symbol;                        // index of the next symbol to draw
    real time_symbols;                          // sample time in symbols
    real symbol_step;                           // symbols per sample
    real phase;                                 // carrier phase, cycles
    real tone_phase[2];                         // BFSK oscillators, cycles
    real amplitude;
    real noise_sigma;                           // per component
    real level_norm;                            // symbol rms normalization
    real spare_normal;
    bit have_spare;

    function new(input carrier_config_t config_in);
      cfg = config_in;
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(cfg.seed) ^ (64'(cfg.kind) << 40);
      if (state == 0) begin
        state = 64'd1;
      end
      for (int n = 0; n < 2 * PULSE_SPAN * PULSE_STEPS + 1; n++) begin
        if (cfg.root) begin
          pulse[n] = root_raised_cosine(real'(n - PULSE_SPAN * PULSE_STEPS) / PULSE_STEPS, cfg.rolloff);
        end else begin
          pulse[n] = raised_cosine(real'(n - PULSE_SPAN * PULSE_STEPS) / PULSE_STEPS, cfg.rolloff);
        end
      end
      level_norm = 1.0;
      if (cfg.kind == KIND_ASK) begin
        level_norm = $sqrt((cfg.levels - 1) * (2.0 * cfg.levels - 1) / 6.0);
      end
      if (cfg.kind == KIND_QAM16) begin
        level_norm = $sqrt(10.0);
      end
      amplitude = FULL_SCALE * (10.0 ** (cfg.level_dbfs / 20.0));
      noise_sigma = 0.0;
      if (cfg.snr_db < NO_NOISE) begin
        noise_sigma = amplitude * $sqrt(0.5 / (10.0 ** (cfg.snr_db / 10.0)));
      end
      if (cfg.kind == KIND_NOISE) begin
        noise_sigma = amplitude * $sqrt(0.5);
      end
      have_spare = 1'b0;
      symbol_step = cfg.symbol_rate / SAMPLE_RATE;
      time_symbols = uniform();
      phase = uniform();
      tone_phase[0] = uniform();
      tone_phase[1] = uniform();
      next_symbol = -PULSE_SPAN;
      fill_history();
    endfunction

    // RANDOM SOURCE
    function logic [63:0] draw();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function real uniform();
      logic [63:0] bits;
      bits = draw();
      return (real'(bits[63:11]) + 0.5) / 9007199254740992.0;
    endfunction

    function real normal();
      real radius;
      real angle;
      if (have_spare) begin
        have_spare = 1'b0;
        return spare_normal;
      end
      radius = $sqrt(-2.0 * $ln(uniform()));
      angle = 2.0 * PI * uniform();
      spare_normal = radius * $sin(angle);
      have_spare = 1'b1;
      return radius * $cos(angle);
    endfunction

    // SYMBOLS
    function void draw_symbol(output real symbol_re, output real symbol_im);
      int value;
      value = int'(draw() >> 40);
      symbol_re = 0.0;
      symbol_im = 0.0;
      case (cfg.kind)
        KIND_ASK: symbol_re = real'(value % cfg.levels) / level_norm;
        KIND_BFSK: symbol_re = real'(value % 2);
        KIND_BPSK: symbol_re = (value % 2 == 0) ? 1.0 : -1.0;
        KIND_QPSK: begin
          symbol_re = $cos(PI / 2.0 * (value % 4));
          symbol_im = $sin(PI / 2.0 * (value % 4));
        end
        KIND_PSK8: begin
          symbol_re = $cos(PI / 4.0 * (value % 8));
          symbol_im = $sin(PI / 4.0 * (value % 8));
        end
        KIND_QAM16: begin
          symbol_re = (2.0 * (value % 4) - 3.0) / level_norm;
          symbol_im = (2.0 * ((value / 4) % 4) - 3.0) / level_norm;
        end
        default: ;
      endcase
    endfunction

    function void fill_history();
      real symbol_re;
      real symbol_im;
      while (next_symbol <= longint'($floor(time_symbols)) + PULSE_SPAN) begin
        draw_symbol(symbol_re, symbol_im);
        history_re[int'(next_symbol % HISTORY + HISTORY) % HISTORY] = symbol_re;
        history_im[int'(next_symbol % HISTORY + HISTORY) % HISTORY] = symbol_im;
        next_symbol++;
      end
    endfunction

    // Shaped baseband s(t) at the current sample time.
    function void baseband(output real value_re, output real value_im);
      longint base;
      real position;
      int index;
      real fraction;
      real weight;
      int slot;
      base = longint'($floor(time_symbols));
      value_re = 0.0;
      value_im = 0.0;
      for (longint k = base - PULSE_SPAN + 1; k <= base + PULSE_SPAN; k++) begin
        position = (time_symbols - real'(k) + PULSE_SPAN) * PULSE_STEPS;
        index = $rtoi($floor(position));
        fraction = position - index;
        if (index >= 0 && index < 2 * PULSE_SPAN * PULSE_STEPS) begin
          weight = pulse[index] + fraction * (pulse[index + 1] - pulse[index]);
          slot = int'(k % HISTORY + HISTORY) % HISTORY;
          value_re += weight * history_re[slot];
          value_im += weight * history_im[slot];
        end
      end
    endfunction

    function int quantize(input real value);
      int rounded;
      rounded = $rtoi((value >= 0.0) ? value + 0.5 : value - 0.5);
      if (rounded > 2047) begin
        return 2047;
      end
      if (rounded < -2048) begin
        return -2048;
      end
      return rounded;
    endfunction

    // NEXT SAMPLE
    function void next(output int sample_i, output int sample_q);
      real s_re;
      real s_im;
      real x_re;
      real x_im;
      real angle;
      real angle_low;
      real angle_high;
      real spacing;
      x_re = 0.0;
      x_im = 0.0;
      if (cfg.kind != KIND_NOISE && cfg.kind != KIND_ABSENT) begin
        baseband(s_re, s_im);
        if (cfg.kind == KIND_BFSK) begin
          angle_low = 2.0 * PI * tone_phase[0];
          angle_high = 2.0 * PI * tone_phase[1];
          x_re = s_re * $cos(angle_low) + (1.0 - s_re) * $cos(angle_high);
          x_im = s_re * $sin(angle_low) + (1.0 - s_re) * $sin(angle_high);
        end else begin
          angle = 2.0 * PI * phase;
          x_re = s_re * $cos(angle) - s_im * $sin(angle);
          x_im = s_re * $sin(angle) + s_im * $cos(angle);
        end
      end
      x_re = amplitude * x_re;
      x_im = amplitude * x_im;
      if (noise_sigma > 0.0) begin
        x_re += noise_sigma * normal();
        x_im += noise_sigma * normal();
      end
      sample_i = quantize(x_re);
      sample_q = quantize(x_im);

      // ADVANCE
      spacing = cfg.tone_spacing * cfg.symbol_rate / SAMPLE_RATE;
      phase += cfg.offset / SAMPLE_RATE;
      phase -= $floor(phase);
      tone_phase[0] += cfg.offset / SAMPLE_RATE - spacing / 2.0;
      tone_phase[0] -= $floor(tone_phase[0]);
      tone_phase[1] += cfg.offset / SAMPLE_RATE + spacing / 2.0;
      tone_phase[1] -= $floor(tone_phase[1]);
      time_symbols += symbol_step;
      fill_history();
    endfunction

    function void next_frame(output int frame_i[BINS], output int frame_q[BINS]);
      for (int n = 0; n < BINS; n++) begin
        next(frame_i[n], frame_q[n]);
      end
    endfunction
  endclass

  // STREAM
  // One sample per cycle, tags 0..7 in turn; an absent tag leaves its cycle
  // without a valid sample.
  class carrier_stream;
    carrier_generator carriers[CARRIERS];
    int tag_next;

    function new();
      tag_next = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        carriers[c] = null;
      end
    endfunction

    function void set_carrier(input int tag, input carrier_generator generator);
      carriers[tag] = generator;
    endfunction

    function void next(output bit valid, output logic [2:0] tag, output logic [11:0] sample_i,
                       output logic [11:0] sample_q);
      int value_i;
      int value_q;
      tag = 3'(tag_next);
      valid = 1'b0;
      sample_i = 12'd0;
      sample_q = 12'd0;
      if (carriers[tag_next] != null) begin
        if (carriers[tag_next].cfg.kind != KIND_ABSENT) begin
          carriers[tag_next].next(value_i, value_q);
          valid = 1'b1;
          sample_i = 12'(value_i);
          sample_q = 12'(value_q);
        end
      end
      tag_next = (tag_next + 1) % CARRIERS;
    endfunction
  endclass

endpackage
