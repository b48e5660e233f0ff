// Refiner RTL against the bit-exact model, with the lock figures on generated carriers.
`timescale 1ns / 1ps

module refiner_rtl_tb;

  import carrier_gen_pkg::*;
  import refiner_model_pkg::*;
  import refiner_tap_source_pkg::*;

  // LOCK FIGURES OF THE SPECIFICATION
  localparam int LOCK_SAMPLES = 65536;
  localparam real ERROR_BOUND_BINS = 0.02;

  // RUN SETTINGS
  localparam int RUN_SAMPLES = 81920;
  localparam int DWELL_FRAMES = 64;
  localparam int SETTLE_CYCLES = 11;
  localparam logic [31:0] DEFAULT_GAIN = 32'hE915_0A16;

  typedef struct {
    longint      due;
    logic [31:0] freq;
    logic [31:0] status;
    logic [31:0] phase;
    longint      offset;
    int          sample;
  } expected_t;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        enable;
  logic        restart;
  logic [7:0]  start_bin;
  logic [31:0] gain;
  logic        tap_valid;
  logic [15:0] tap_data;
  logic [31:0] freq;
  logic [31:0] status;

  refiner_model model;
  expected_t pending[$];
  longint cycle_count;
  int mismatches;
  int compared;
  int failures;
  int cases;
  int seed;
  int samples_sent;
  bit [63:0] random_state;

  refiner u_refiner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(enable),
    .restart(restart),
    .start_bin(start_bin),
    .gain(gain),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .freq(freq),
    .status(status)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #3.846 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  function automatic bit [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [31:0] model_status();
    return {16'(model.level), 14'd0, model.tracking, model.locked};
  endfunction

  // COMPARISON
  // Every value of sample n is final SETTLE_CYCLES edges after its tap and
  // untouched by the next sample until then.
  always @(negedge clk) begin
    while (pending.size() != 0 && pending[0].due <= cycle_count) begin
      expected_t item;
      item = pending.pop_front();
      compared++;
      if (freq !== item.freq || status !== item.status || u_refiner.phase !== item.phase
          || $signed(u_refiner.u_loop_filter.offset) !== item.offset) begin
        mismatches++;
        if (mismatches <= 10) begin
          $error("sample %0d: freq %h status %h phase %h offset %0d, model %h %h %h %0d", item.sample, freq, status,
                 u_refiner.phase, $signed(u_refiner.u_loop_filter.offset), item.freq, item.status, item.phase,
                 item.offset);
        end
      end
    end
  end

  // LOOP LATENCY
  // The lookup reads the NCO phase in the cycle of a tap (cycle 0), and the
  // loop filter writes the frequency word and the NCO step at the end of
  // cycle 5. The loop's count runs from that read to that write, and the
  // phase must not move in between. The edges from the phase write that the
  // read saw are counted beside it. At the 8-cycle tap spacing they add the
  // cycle in which the loop waits for its next tap. +loop_extra_cycle adds
  // one cycle to every count, as a bad input that must fail.
  localparam int LOOP_LIMIT = 6;               // the specification's refiner loop limit

  longint loop_read_cycle;
  longint loop_phase_cycle;
  logic   loop_open;
  int     loop_measured;
  int     loop_most;
  int     loop_extra;
  int     phase_edges_least;
  int     phase_edges_most;

  always @(posedge clk) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
    end else begin
      if (u_refiner.u_nco.advance || u_refiner.u_nco.clear) begin
        loop_phase_cycle <= cycle_count;
      end
      if (u_refiner.accept) begin
        loop_read_cycle <= cycle_count;
        loop_open <= 1'b1;
      end else if (restart) begin
        loop_open <= 1'b0;
      end
      if (loop_open && u_refiner.u_loop_filter.step_valid) begin
        automatic int cycles = int'(cycle_count - loop_read_cycle) + 1 + loop_extra;
        automatic int edges = int'(cycle_count - loop_phase_cycle) + loop_extra;

        loop_open <= 1'b0;
        loop_measured++;
        if (cycles > loop_most) begin
          loop_most = cycles;
        end
        if (edges < phase_edges_least) begin
          phase_edges_least = edges;
        end
        if (edges > phase_edges_most) begin
          phase_edges_most = edges;
        end
        if (cycles > LOOP_LIMIT || loop_phase_cycle >= loop_read_cycle) begin
          failures++;
          if (failures <= 10) begin
            $error("loop: tap read the phase in cycle %0d, frequency word written at the end of cycle %0d: %0d cycles, limit %0d%s",
                   loop_read_cycle, cycle_count, cycles, LOOP_LIMIT,
                   (loop_phase_cycle >= loop_read_cycle) ? ", and the phase moved in between" : "");
          end
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    wait_cycles(SETTLE_CYCLES + 1);
    if (pending.size() != 0) begin
      $error("%0d expected samples left unchecked", pending.size());
      failures++;
      pending.delete();
    end
  endtask

  // One tap at the pins for one cycle, after gap - 1 idle cycles.
  task automatic send_tap(shortint value, int gap);
    expected_t item;
    longint edge_before;
    wait_cycles(gap - 1);
    tap_valid = 1'b1;
    tap_data = value;
    edge_before = cycle_count;
    @(posedge clk);
    model.sample(value);
    item.due = edge_before + SETTLE_CYCLES;
    item.freq = model.freq_word;
    item.status = model_status();
    item.phase = model.phase;
    item.offset = model.offset;
    item.sample = samples_sent;
    pending.push_back(item);
    samples_sent++;
    @(negedge clk);
    tap_valid = 1'b0;
    tap_data = 16'hxxxx;
  endtask

  task automatic pulse_restart(logic [7:0] bin);
    start_bin = bin;
    restart = 1'b1;
    @(posedge clk);
    model.start({bin, 24'd0});
    @(negedge clk);
    restart = 1'b0;
  endtask

  // Mostly the slice's 8-cycle spacing, the minimum, sometimes a longer gap.
  function automatic int draw_gap();
    bit [63:0] value;
    value = next_random();
    if (value[3:0] == 4'd0) begin
      return 9 + int'(value[7:4]);
    end
    return 8;
  endfunction

  // LOCK RUN
  task automatic lock_case(kind_t kind, real rolloff, real level);
    carrier_config_t cfg;
    refiner_tap_source source;
    real line_bin;
    int bin;
    real error_bins;
    real locked_error;
    int last_unlocked;
    string label;
    bit [63:0] value;

    value = next_random();
    line_bin = 32.0 + 88.0 * (real'(value[31:0]) / (2.0 ** 32));
    cfg = default_config(kind, longint'(value[63:32]));
    cfg.rolloff = rolloff;
    cfg.symbol_rate = line_bin * BIN_WIDTH;
    cfg.offset = (real'(value[47:40]) - 128.0) / 32.0 * BIN_WIDTH;
    cfg.level_dbfs = level;
    bin = $rtoi($floor(line_bin + 0.5));
    source = new(cfg);
    source.prepare(bin, DWELL_FRAMES);

    gain = DEFAULT_GAIN;
    model.set_gain_word(gain);
    pulse_restart(8'(bin));
    last_unlocked = 0;
    locked_error = 0.0;
    for (int n = 1; n <= RUN_SAMPLES; n++) begin
      send_tap(source.tap(), draw_gap());
      // model outputs after sample n, checked against the RTL above
      error_bins = (real'(model.freq_word) - line_bin * (2.0 ** 24)) / (2.0 ** 24);
      if (!model.locked) begin
        last_unlocked = n;
      end
      else if (error_bins > locked_error || -error_bins > locked_error) begin
        locked_error = (error_bins < 0.0) ? -error_bins : error_bins;
      end
    end
    drain();

    $sformat(label, "%s rolloff %0.2f level %0.0f dBFS line %0.3f start %0d tap_shift %0d", kind_name(kind, 4),
             rolloff, level, line_bin, bin, source.tap_shift);
    $display("%s: locked from %0d, error while locked %0.4f bin, final %0.5f bin, status %h", label, last_unlocked,
             locked_error, error_bins, status);
    cases++;
    if (last_unlocked >= LOCK_SAMPLES || status[0] !== 1'b1) begin
      $error("%s: locked not held from sample %0d", label, LOCK_SAMPLES);
      failures++;
    end
    if (locked_error > ERROR_BOUND_BINS) begin
      $error("%s: frequency error %0.4f bin while locked", label, locked_error);
      failures++;
    end
  endtask

  // Random taps and gain fields, bit-exact only: wide taps saturate the
  // frequency detector's phasors and large gains drive the clamp.
  task automatic stress_case(int samples);
    bit [63:0] value;
    value = next_random();
    gain = value[31:0];
    model.set_gain_word(gain);
    pulse_restart(value[39:32]);
    for (int n = 0; n < samples; n++) begin
      value = next_random();
      case (value[63:62])
        2'd0: send_tap(shortint'(value[15:0]), draw_gap());
        2'd1: send_tap(value[16] ? 16'sh8000 : 16'sh7FFF, draw_gap());
        default: send_tap(shortint'($signed(value[15:0]) >>> value[19:17]), draw_gap());
      endcase
    end
    drain();
    cases++;
  endtask

  // Restart and enable while running, a tap dropped with restart and with
  // the clock stopped, and a core reset in mid-run.
  task automatic control_case();
    bit [63:0] value;
    gain = DEFAULT_GAIN;
    model.set_gain_word(gain);
    pulse_restart(8'd40);
    for (int n = 0; n < 5000; n++) begin
      value = next_random();
      send_tap(shortint'($signed(value[15:0]) >>> 6), 8);
    end
    drain();

    // restart with a tap in the same cycle: the tap is dropped
    start_bin = 8'd77;
    restart = 1'b1;
    tap_valid = 1'b1;
    tap_data = 16'h1234;
    @(posedge clk);
    model.start({8'd77, 24'd0});
    @(negedge clk);
    restart = 1'b0;
    tap_valid = 1'b0;
    for (int n = 0; n < 300; n++) begin
      value = next_random();
      send_tap(shortint'($signed(value[15:0]) >>> 4), 8);
    end
    drain();

    // clock stopped: a tap is ignored and every output holds
    enable = 1'b0;
    wait_cycles(3);
    tap_valid = 1'b1;
    tap_data = 16'h4321;
    wait_cycles(1);
    tap_valid = 1'b0;
    wait_cycles(20);
    if (freq !== model.freq_word || status !== model_status()) begin
      $error("outputs changed while the clock was stopped");
      failures++;
    end
    enable = 1'b1;
    for (int n = 0; n < 300; n++) begin
      value = next_random();
      send_tap(shortint'($signed(value[15:0]) >>> 4), 8);
    end

    // core reset in mid-run, with a sample in flight
    drain();
    value = next_random();
    tap_valid = 1'b1;
    tap_data = value[15:0];
    @(negedge clk);
    tap_valid = 1'b0;
    wait_cycles(2);
    rst_n = 1'b0;
    pending.delete();
    model.reset();
    wait_cycles(3);
    if (freq !== 32'd0 || status !== 32'd0) begin
      $error("outputs not cleared by reset");
      failures++;
    end
    rst_n = 1'b1;
    wait_cycles(2);

    // taps before the first restart are ignored
    for (int n = 0; n < 20; n++) begin
      send_tap(16'sh0400, 8);
    end
    drain();
    pulse_restart(8'd100);
    for (int n = 0; n < 4200; n++) begin
      value = next_random();
      send_tap(shortint'($signed(value[15:0]) >>> 7), 8);
    end
    drain();
    cases++;
  endtask

  initial begin
    kind_t kinds [6];
    real rolloffs [6];
    real levels [6];
    int runs;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lock_runs=%d", runs)) begin
      runs = 6;
    end
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'h0F0F_1234;
    kinds = '{KIND_QPSK, KIND_QAM16, KIND_BPSK, KIND_QAM16, KIND_BPSK, KIND_QPSK};
    rolloffs = '{0.2, 0.35, 0.5, 0.2, 0.2, 0.5};
    levels = '{-30.0, -15.0, -3.0, -3.0, -15.0, -30.0};

    model = new();
    loop_extra = $test$plusargs("loop_extra_cycle") ? 1 : 0;
    loop_measured = 0;
    loop_most = 0;
    phase_edges_least = 1 << 30;
    phase_edges_most = 0;
    cycle_count = 0;
    mismatches = 0;
    compared = 0;
    failures = 0;
    cases = 0;
    samples_sent = 0;
    scan_en = 1'b0;
    enable = 1'b0;
    restart = 1'b0;
    start_bin = '0;
    gain = DEFAULT_GAIN;
    tap_valid = 1'b0;
    tap_data = '0;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    if (freq !== 32'd0 || status !== 32'd0) begin
      $error("outputs not 0 after reset");
      failures++;
    end
    enable = 1'b1;

    control_case();
    for (int n = 0; n < 8; n++) begin
      stress_case(3000);
    end
    for (int n = 0; n < runs && n < 6; n++) begin
      lock_case(kinds[n], rolloffs[n], levels[n]);
    end

    $display("refiner RTL test, seed %0d: %0d cases, %0d samples compared, %0d mismatches", seed, cases, compared,
             mismatches);
    $display("refiner loop: %0d taps, NCO phase read to frequency word written in %0d cycles at most, %0d to %0d edges from the phase write",
             loop_measured, loop_most, phase_edges_least, phase_edges_most);
    $display("FIGURE refiner_loop_cycles %0d", loop_most);
    if (loop_measured == 0) begin
      $error("loop: no tap reached the frequency word");
      failures++;
    end
    if (mismatches != 0 || failures != 0 || compared == 0) begin
      $fatal(1, "refiner RTL test failed: %0d mismatches, %0d other failures", mismatches, failures);
    end
    $display("%0d passed, 0 failed", cases);
    $finish;
  end

endmodule
