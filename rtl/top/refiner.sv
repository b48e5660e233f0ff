// Symbol-rate refiner: a phase-locked NCO on the |x|^2 line of one carrier.
module refiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        restart,
  input  logic [7:0]  start_bin,
  input  logic [31:0] gain,       // REFk_GAIN
  input  logic        tap_valid,
  input  logic [15:0] tap_data,
  output logic [31:0] freq,
  output logic [31:0] status      // REFk_STATUS
);

  logic               gated_clk;
  logic        [31:0] start_word;
  logic        [4:0]  acq_kp;
  logic        [3:0]  acq_ki;
  logic        [4:0]  trk_kp;
  logic        [3:0]  trk_ki;
  logic        [3:0]  fll_kf;
  logic               tracking;
  logic               locked;
  logic signed [15:0] level;
  logic               running;
  logic               accept;
  logic        [7:1]  cycle;             // sample in cycles 1 to 7
  logic        [11:0] count;             // samples since restart, modulo one window
  logic               window_end;
  logic               block_end;
  logic        [31:0] phase;
  logic signed [11:0] trig_next;
  logic signed [15:0] tap;
  logic signed [11:0] trig;
  logic               detector_multiply;
  logic signed [15:0] detector_multiplicand;
  logic signed [15:0] detector_multiplier;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;
  logic        [31:0] step;
  logic signed [47:0] detector_term;
  logic               detector_add;
  logic               detector_clamp;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable || !rst_n),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // SETTINGS AND STATUS
  assign start_word = {start_bin, 24'd0};
  assign acq_kp = gain[4:0];
  assign acq_ki = gain[11:8];
  assign trk_kp = gain[20:16];
  assign trk_ki = gain[27:24];
  assign fll_kf = gain[31:28];
  assign status = {level, 14'd0, tracking, locked};

  // SAMPLE PIPE
  assign accept = tap_valid && running && !restart;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      count <= '0;
    end
    else if (restart) begin
      running <= 1'b1;
      cycle <= '0;
      count <= '0;
    end
    else begin
      cycle <= {cycle[6:1], accept};
      if (cycle[3]) begin
        count <= count + 12'd1;
      end
    end
  end

  // The multiplier and the frequency detector's cycles 5 to 10 need 8
  // cycles between samples.
  tap_spacing: assert property (@(posedge gated_clk) disable iff (!rst_n)
    accept |-> (cycle == '0));

  assign window_end = (count == 12'd4095);
  assign block_end = (count[6:0] == 7'd127);

  // CYCLES 0 AND 1: LOOKUP
  // One table gives -sin in cycle 0 and cos in cycle 1.
  refiner_lookup u_lookup (
    .angle(phase[31:22]),
    .cosine(cycle[1]),
    .value(trig_next)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      trig <= '0;
    end
    else begin
      if (accept) begin
        tap <= tap_data;
      end
      if (accept || cycle[1]) begin
        trig <= trig_next;
      end
    end
  end

  // CYCLES 1 AND 2: PRODUCTS
  // One multiplier forms tap * (-sin) in cycle 1 and tap * cos in cycle 2,
  // and the frequency detector's two cross terms in cycles 5 and 6 of a
  // block's last sample.
  assign multiplicand = detector_multiply ? detector_multiplicand : tap;
  assign multiplier = detector_multiply ? detector_multiplier : 16'(trig);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end
    else if (cycle[1] || cycle[2] || detector_multiply) begin
      product <= multiplicand * multiplier;
    end
  end

  // CYCLES 2 TO 5: FILTER
  refiner_loop_filter u_loop_filter (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(restart),
    .start_word(start_word),
    .error(product),
    .tracking(tracking),
    .acq_kp(acq_kp),
    .acq_ki(acq_ki),
    .trk_kp(trk_kp),
    .trk_ki(trk_ki),
    .detector_term(detector_term),
    .shift_valid(cycle[2]),
    .add_valid(cycle[3]),
    .clamp_valid(cycle[4]),
    .step_valid(cycle[5]),
    .detector_add(detector_add),
    .detector_clamp(detector_clamp),
    .step(step),
    .freq_word(freq)
  );

  // CYCLE 6: PHASE
  refiner_nco u_nco (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clear(restart),
    .advance(cycle[6]),
    .step(step),
    .phase(phase)
  );

  // LOCK WINDOWS
  refiner_lock_detector u_lock_detector (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(restart),
    .inphase(product),
    .accumulate(cycle[3]),
    .window_end(window_end),
    .tracking(tracking),
    .locked(locked),
    .level(level)
  );

  // ACQUISITION AID
  refiner_frequency_detector u_frequency_detector (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(restart),
    .product(product),
    .add_quadrature(cycle[2]),
    .add_inphase(cycle[3]),
    .block_end(block_end),
    .tracking(tracking),
    .fll_kf(fll_kf),
    .multiply(detector_multiply),
    .multiplicand(detector_multiplicand),
    .multiplier(detector_multiplier),
    .term(detector_term),
    .term_add(detector_add),
    .term_clamp(detector_clamp)
  );

endmodule
