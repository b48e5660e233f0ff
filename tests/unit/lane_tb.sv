// Unit bench of capture and the spectrum lanes against a bit-exact transform model.
module lane_tb;
  import uvira_pkg::*;

  localparam int GRID = FRAME_GRID;
  localparam int HISTORY = 65536;

  // BENCH STATE
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        nl_valid = 1'b0;
  logic [2:0]  nl_tag = 3'd0;
  logic [15:0] nl_i = 16'd0;
  logic [15:0] nl_q = 16'd0;
  logic        dwell_start = 1'b0;
  logic        dwell_stop = 1'b0;
  logic [12:0] dwell_frames = 13'd4095;
  logic [15:0] silence = 16'd1024;

  logic [LANES-1:0]        cap_valid;
  logic [LANES-1:0][1:0]   cap_slot;
  logic [LANES-1:0][5:0]   cap_pair;
  logic [LANES-1:0][127:0] cap_data;
  logic [LANES-1:0]        cap_ready;
  logic [LANES-1:0]        frame_ready;
  logic [LANES-1:0][1:0]   frame_slot;
  logic [LANES-1:0][2:0]   frame_tag;
  logic [LANES-1:0]        frame_start;
  logic [LANES-1:0][1:0]   frame_start_slot;
  logic [LANES-1:0]        slot_release;
  logic [LANES-1:0][1:0]   slot_release_slot;
  logic [LANES-1:0]        grid_tick = '0;
  logic [LANES-1:0]        fp_valid;
  logic [LANES-1:0]        fp_ready = '1;
  logic [LANES-1:0][2:0]   fp_carrier;
  logic [LANES-1:0][6:0]   fp_pair;
  logic [LANES-1:0][63:0]  fp_power;
  logic [LANES-1:0]        fp_last;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        stall;

  string test_name;
  int    seed;
  int    errors = 0;
  longint cycle = 0;
  int    ready_percent = 100;
  logic [7:0] carrier_on = 8'hFF;

  // carrier sample history, as delivered on the stream
  logic [31:0] history [CARRIERS][HISTORY];
  int          history_count [CARRIERS];
  longint      last_sample_cycle [CARRIERS];

  // frame slot contents as written by capture
  logic [31:0] shadow [LANES][SLOTS][256];

  // expected power words per lane: up to two frames in flight
  logic [63:0] expect_power [LANES][2][128];
  logic [2:0]  expect_carrier [LANES][2];
  int          expect_count [LANES];
  int          word_count [LANES];

  longint start_cycle [LANES];
  longint previous_start [LANES];
  int     frames_done [LANES];
  int     frames_per_carrier [CARRIERS];
  int     stall_in_frame [LANES];
  int     stall_max = 0;
  longint stall_total = 0;
  int     frame_cycles_max = 0;
  int     spacing_checked = 0;
  int     spacing_wrong = 0;
  int     grants = 0;
  int     eligible_run [CARRIERS];

  int     twiddle_re [128];
  int     twiddle_im [128];

  // DESIGN
  capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .nl_valid(nl_valid),
    .nl_tag(nl_tag),
    .nl_i(nl_i),
    .nl_q(nl_q),
    .dwell_start(dwell_start),
    .dwell_stop(dwell_stop),
    .dwell_frames(dwell_frames),
    .silence(silence),
    .cap_valid(cap_valid),
    .cap_slot(cap_slot),
    .cap_pair(cap_pair),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .frame_ready(frame_ready),
    .frame_slot(frame_slot),
    .frame_tag(frame_tag),
    .frame_start(frame_start),
    .frame_start_slot(frame_start_slot),
    .slot_release(slot_release),
    .slot_release_slot(slot_release_slot)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .grid_tick(grid_tick[l]),
      .dwell_stop(dwell_stop),
      .cap_valid(cap_valid[l]),
      .cap_slot(cap_slot[l]),
      .cap_pair(cap_pair[l]),
      .cap_data(cap_data[l]),
      .cap_ready(cap_ready[l]),
      .frame_ready(frame_ready[l]),
      .frame_slot(frame_slot[l]),
      .frame_tag(frame_tag[l]),
      .frame_start(frame_start[l]),
      .frame_start_slot(frame_start_slot[l]),
      .slot_release(slot_release[l]),
      .slot_release_slot(slot_release_slot[l]),
      .fp_valid(fp_valid[l]),
      .fp_ready(fp_ready[l]),
      .fp_carrier(fp_carrier[l]),
      .fp_pair(fp_pair[l]),
      .fp_power(fp_power[l]),
      .fp_last(fp_last[l]),
      .lane_idle(lane_idle[l]),
      .stall(stall[l])
    );
  end

  logic [LANES-1:0] memory_enabled;
  logic [LANES-1:0] lane_running;

  for (genvar l = 0; l < LANES; l++) begin : g_peek
    assign memory_enabled[l] = g_lane[l].u_lane.mem_a_enable || g_lane[l].u_lane.mem_b_enable;
    assign lane_running[l] = g_lane[l].u_lane.running;
  end

  localparam int CAPTURES = 3 * LANES;

  logic [CAPTURES-1:0] slot_at_137;

  // capture k of lane l stands in the block of slot 4l + k
  for (genvar c = 0; c < CAPTURES; c++) begin : g_peek_slot
    localparam int BLOCK = (c / 3) * SLOTS + c % 3;
    assign slot_at_137[c] = u_capture.g_slot[BLOCK].g_capture.u_slot.is_capturing && (u_capture.g_slot[BLOCK].g_capture.u_slot.point_count == 8'd137);
  end

  always #3.846 clk = ~clk;

  // REFERENCE TRANSFORM
  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int bitrev8(int value);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++) begin
      if (value & (1 << b)) begin
        result = result | (1 << (7 - b));
      end
    end
    return result;
  endfunction

  task automatic reference_frame(input int lane_index, input int slot, input int entry);
    int re [256];
    int im [256];
    for (int n = 0; n < 256; n++) begin
      re[n] = int'($signed(shadow[lane_index][slot][n][15:0]));
      im[n] = int'($signed(shadow[lane_index][slot][n][31:16]));
    end
    for (int s = 1; s <= 7; s++) begin
      int h;
      h = 256 >> s;
      for (int j = 0; j < 256; j++) begin
        if ((j & h) == 0) begin
          int k;
          int ar;
          int ai;
          int br;
          int bi;
          longint dr;
          longint di;
          k = (j % h) << (s - 1);
          ar = re[j];
          ai = im[j];
          br = re[j+h];
          bi = im[j+h];
          re[j] = (ar + br + 1) >>> 1;
          im[j] = (ai + bi + 1) >>> 1;
          dr = longint'((ar - br + 1) >>> 1);
          di = longint'((ai - bi + 1) >>> 1);
          re[j+h] = sat16((dr * twiddle_re[k] - di * twiddle_im[k] + 16384) >>> 15);
          im[j+h] = sat16((dr * twiddle_im[k] + di * twiddle_re[k] + 16384) >>> 15);
        end
      end
    end
    for (int m = 0; m < 128; m++) begin
      longint x0r;
      longint x0i;
      longint x1r;
      longint x1i;
      longint p0;
      longint p1;
      int k;
      x0r = (re[2*m] + re[2*m+1] + 1) >>> 1;
      x0i = (im[2*m] + im[2*m+1] + 1) >>> 1;
      x1r = (re[2*m] - re[2*m+1] + 1) >>> 1;
      x1i = (im[2*m] - im[2*m+1] + 1) >>> 1;
      p0 = x0r * x0r + x0i * x0i;
      p1 = x1r * x1r + x1i * x1i;
      k = bitrev8(2 * m);
      expect_power[lane_index][entry][k] = {p1[31:0], p0[31:0]};
    end
  endtask

  // STREAM
  // Every cycle carries the next carrier of the time-multiplexed stream.
  function automatic logic [15:0] random_point();
    int choice;
    choice = $urandom_range(0, 3);
    if (choice == 0) begin
      return 16'($urandom_range(0, 65535));
    end
    if (choice == 1) begin
      return $urandom_range(0, 1) ? 16'h7FFF : 16'h8000;
    end
    return 16'($signed($urandom_range(0, 4095)) - 2048);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic drive_sample(input logic [2:0] tag);
    logic [15:0] value_i;
    logic [15:0] value_q;
    value_i = random_point();
    value_q = random_point();
    nl_tag <= tag;
    nl_i <= value_i;
    nl_q <= value_q;
    if (carrier_on[tag] && rst_n) begin
      nl_valid <= 1'b1;
      history[tag][history_count[tag] % HISTORY] = {value_q, value_i};
      history_count[tag] = history_count[tag] + 1;
      last_sample_cycle[tag] = cycle + 1;
    end else begin
      nl_valid <= 1'b0;
    end
  endtask

  // GRID
  longint grid_origin = 0;
  int     lane_offset = 550;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && (cycle >= grid_origin) && (((cycle - grid_origin - l * lane_offset) % GRID) == 0) && (cycle - grid_origin >= l * lane_offset)) begin
        grid_tick[l] <= 1'b1;
      end else begin
        grid_tick[l] <= 1'b0;
      end
    end
  end

  // ACCUMULATOR STAND-IN
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      fp_ready[l] <= ($urandom_range(1, 100) <= ready_percent);
    end
  end

  // MONITORS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        // capture word pairs into the shadow slots
        if (cap_valid[l] && cap_ready[l]) begin
          for (int w = 0; w < 4; w++) begin
            shadow[l][cap_slot[l]][4*cap_pair[l] + w] = cap_data[l][32*w +: 32];
          end
        end

        // a ready frame holds the carrier's latest 256 samples
        if (frame_ready[l]) begin
          int c;
          int last;
          c = frame_tag[l];
          last = history_count[c];
          for (int n = 0; n < 256; n++) begin
            if (shadow[l][frame_slot[l]][n] !== history[c][(last - 256 + n) % HISTORY]) begin
              if (errors < 20) begin
                $display("ERROR lane %0d slot %0d carrier %0d point %0d captured %h expected %h", l, frame_slot[l], c, n, shadow[l][frame_slot[l]][n], history[c][(last - 256 + n) % HISTORY]);
              end
              errors = errors + 1;
            end
          end
        end

        // a started frame gives the expected power words
        if (frame_start[l]) begin
          int entry;
          entry = expect_count[l];
          if (entry >= 2) begin
            $display("ERROR lane %0d: third frame in flight", l);
            errors = errors + 1;
            entry = 1;
          end
          reference_frame(l, frame_start_slot[l], entry);
          expect_carrier[l][entry] = g_lane_carrier(l, frame_start_slot[l]);
          expect_count[l] = entry + 1;
          if (previous_start[l] > 0) begin
            if ((frames_done[l] >= 4) && (test_name == "workload")) begin
              spacing_checked = spacing_checked + 1;
              if ((cycle - previous_start[l]) != GRID) begin
                spacing_wrong = spacing_wrong + 1;
                $display("ERROR lane %0d: frame start spacing %0d at cycle %0d", l, cycle - previous_start[l], cycle);
                errors = errors + 1;
              end
            end
          end
          previous_start[l] = cycle;
          start_cycle[l] = cycle;
          stall_in_frame[l] = 0;
        end

        if (stall[l]) begin
          stall_in_frame[l] = stall_in_frame[l] + 1;
          stall_total = stall_total + 1;
        end

        // power words in bin order of the final pass
        if (fp_valid[l] && fp_ready[l]) begin
          int m;
          int k;
          m = word_count[l];
          k = bitrev8(2 * m);
          if (expect_count[l] == 0) begin
            $display("ERROR lane %0d: power word without a frame", l);
            errors = errors + 1;
          end else begin
            if ((fp_pair[l] != 7'(k)) || (fp_power[l] !== expect_power[l][0][k]) || (fp_carrier[l] != expect_carrier[l][0]) || (fp_last[l] != (m == 127))) begin
              if (errors < 20) begin
                $display("ERROR lane %0d word %0d: pair %0d power %h carrier %0d last %0d, expected pair %0d power %h carrier %0d", l, m, fp_pair[l], fp_power[l], fp_carrier[l], fp_last[l], k, expect_power[l][0][k], expect_carrier[l][0]);
              end
              errors = errors + 1;
            end
          end
          word_count[l] = m + 1;
          if (m == 127) begin
            int duration;
            duration = int'(cycle - start_cycle[l]);
            if (duration > frame_cycles_max) begin
              frame_cycles_max = duration;
            end
            if (stall_in_frame[l] > stall_max) begin
              stall_max = stall_in_frame[l];
            end
            if ((duration > GRID) && (ready_percent == 100)) begin
              $display("ERROR lane %0d: frame took %0d cycles", l, duration);
              errors = errors + 1;
            end
            frames_done[l] = frames_done[l] + 1;
            frames_per_carrier[expect_carrier[l][0]] = frames_per_carrier[expect_carrier[l][0]] + 1;
            word_count[l] = 0;
            expect_power[l][0] = expect_power[l][1];
            expect_carrier[l][0] = expect_carrier[l][1];
            expect_count[l] = expect_count[l] - 1;
          end
        end
      end
    end
  end

  // carrier of a slot, from the frame ready report
  logic [2:0] slot_carrier_seen [LANES][SLOTS];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (frame_ready[l]) begin
        slot_carrier_seen[l][frame_slot[l]] <= frame_tag[l];
      end
    end
  end

  function automatic logic [2:0] g_lane_carrier(input int l, input int slot);
    return slot_carrier_seen[l][slot];
  endfunction

  // SCHEDULING RULES
  // A carrier eligible for the whole scan must not have fewer starts than the one chosen.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!u_capture.carrier_busy[c] && (u_capture.committed[c] < u_capture.target) && u_capture.dwell_active) begin
          eligible_run[c] <= eligible_run[c] + 1;
        end else begin
          eligible_run[c] <= 0;
        end
      end
      if (u_capture.grant) begin
        int chosen;
        chosen = u_capture.best_carrier;
        grants = grants + 1;
        for (int c = 0; c < CARRIERS; c++) begin
          if ((eligible_run[c] >= 10) && ((u_capture.started[c] < u_capture.started[chosen]) || ((u_capture.started[c] == u_capture.started[chosen]) && (c < chosen)))) begin
            $display("ERROR cycle %0d: carrier %0d chosen with %0d starts over carrier %0d with %0d", cycle, chosen, u_capture.started[chosen], c, u_capture.started[c]);
            errors = errors + 1;
          end
        end
      end
    end
  end

  // A capture never keeps a carrier that has been silent for longer than SILENCE.
  int silent_capture_max = 0;

  for (genvar c = 0; c < CAPTURES; c++) begin : g_silence_check
    localparam int BLOCK = (c / 3) * SLOTS + c % 3;

    always @(posedge clk) begin
      if (rst_n && u_capture.g_slot[BLOCK].g_capture.u_slot.is_capturing) begin
        if (u_capture.g_slot[BLOCK].g_capture.u_slot.silent_cycles > silent_capture_max) begin
          silent_capture_max = u_capture.g_slot[BLOCK].g_capture.u_slot.silent_cycles;
        end
        if (u_capture.g_slot[BLOCK].g_capture.u_slot.silent_cycles > silence) begin
          $display("ERROR capture %0d: capturing after %0d silent cycles", c, u_capture.g_slot[BLOCK].g_capture.u_slot.silent_cycles);
          errors = errors + 1;
        end
      end
    end
  end

  // SEQUENCE
  task automatic run_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      // drive after the edge, clear of the gated clocks
      #1;
      drive_sample(3'(cycle % CARRIERS));
    end
  endtask

  task automatic pulse_start();
    dwell_start <= 1'b1;
    run_cycles(1);
    dwell_start <= 1'b0;
  endtask

  task automatic pulse_stop();
    dwell_stop <= 1'b1;
    run_cycles(1);
    dwell_stop <= 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (((lane_idle != '1) || (fp_valid != '0)) && (waited < limit)) begin
      run_cycles(1);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      $display("ERROR lanes not idle after %0d cycles", limit);
      errors = errors + 1;
    end
  endtask

  // Reset for the given number of cycles, then check that no control output is unknown.
  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    run_cycles(1);
    for (int n = 1; n < length; n++) begin
      run_cycles(1);
      for (int l = 0; l < LANES; l++) begin
        if (memory_enabled[l] || fp_valid[l] || cap_valid[l]) begin
          $display("ERROR lane %0d: memory enable, power word or word pair active in reset", l);
          errors = errors + 1;
        end
      end
    end
    rst_n <= 1'b1;
    run_cycles(1);
    for (int l = 0; l < LANES; l++) begin
      expect_count[l] = 0;
      word_count[l] = 0;
      previous_start[l] = 0;
    end
    if ($isunknown({cap_valid, cap_ready, frame_ready, frame_start, slot_release, fp_valid, fp_last, lane_idle, stall})) begin
      $display("ERROR control output unknown after reset");
      errors = errors + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int k = 0; k < 128; k++) begin
      twiddle_re[k] = round_away(32767.0 * $cos(2.0 * 3.14159265358979323846 * k / 256.0));
      twiddle_im[k] = round_away(-32767.0 * $sin(2.0 * 3.14159265358979323846 * k / 256.0));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      history_count[c] = 0;
      last_sample_cycle[c] = 0;
      frames_per_carrier[c] = 0;
      eligible_run[c] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      expect_count[l] = 0;
      word_count[l] = 0;
      frames_done[l] = 0;
      previous_start[l] = 0;
      stall_in_frame[l] = 0;
    end

    apply_reset(4);
    run_cycles(3);
    grid_origin = cycle + 3000;

    case (test_name)
      "workload": begin
        pulse_start();
        run_cycles(3000 + 60 * GRID);
        pulse_stop();
        wait_idle(2000);
      end
      "backpressure": begin
        ready_percent = 60;
        pulse_start();
        run_cycles(3000 + 12 * GRID);
        pulse_stop();
        wait_idle(4000);
      end
      "silence": begin
        silence = 16'd200;
        carrier_on[0] = 1'b0;
        pulse_start();
        run_cycles(3000 + 8 * GRID);
        carrier_on[5] = 1'b0;
        run_cycles(12 * GRID);
        carrier_on[5] = 1'b1;
        run_cycles(6 * GRID);
        pulse_stop();
        wait_idle(2000);
        if (u_capture.started[0] == 0) begin
          $display("ERROR silent carrier 0 never had a turn");
          errors = errors + 1;
        end
        for (int c = 1; c < CARRIERS; c++) begin
          if (frames_per_carrier[c] < 3) begin
            $display("ERROR carrier %0d starved: %0d frames", c, frames_per_carrier[c]);
            errors = errors + 1;
          end
        end
        if (frames_per_carrier[0] != 0) begin
          $display("ERROR absent carrier 0 has %0d frames", frames_per_carrier[0]);
          errors = errors + 1;
        end
      end
      "target": begin
        dwell_frames = 13'd3;
        pulse_start();
        run_cycles(3000 + 30 * GRID);
        for (int c = 0; c < CARRIERS; c++) begin
          if (frames_per_carrier[c] != 3) begin
            $display("ERROR carrier %0d has %0d frames against a target of 3", c, frames_per_carrier[c]);
            errors = errors + 1;
          end
        end
        pulse_stop();
        wait_idle(2000);
      end
      "stop": begin
        pulse_start();
        run_cycles(3000 + 5 * GRID + 300);
        pulse_stop();
        wait_idle(3000);
        run_cycles(50);
        if ((frame_ready != '0) || (frame_start != '0)) begin
          $display("ERROR frames after the dwell stop");
          errors = errors + 1;
        end
        dwell_frames = 13'd2;
        pulse_start();
        run_cycles(3000 + 20 * GRID);
        pulse_stop();
        wait_idle(3000);
      end
      "reset": begin
        // reset in the middle of a capture (point 137) and of a transform
        pulse_start();
        run_cycles(3000 + 2 * GRID);
        while (!((slot_at_137 != '0) && lane_running[0])) begin
          run_cycles(1);
        end
        apply_reset(4);
        run_cycles(20);
        if ((lane_idle != '1) || (u_capture.slot_free != '1)) begin
          $display("ERROR state left over after reset");
          errors = errors + 1;
        end
        pulse_start();
        run_cycles(3000 + 8 * GRID);
        pulse_stop();
        wait_idle(2000);
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors = errors + 1;
      end
    endcase

    $display("test %s: frames lane0 %0d%s, longest frame %0d cycles, most stalls in a frame %0d, stalls %0d, start spacing checks %0d, grants %0d, longest silence in a capture %0d",
             test_name, frames_done[0], (LANES > 1) ? $sformatf(" lane1 %0d", frames_done[LANES-1]) : "", frame_cycles_max, stall_max, stall_total, spacing_checked, grants, silent_capture_max);
    for (int c = 0; c < CARRIERS; c++) begin
      $display("carrier %0d: frames %0d, started %0d", c, frames_per_carrier[c], u_capture.started[c]);
    end
    if ((frames_done[0] == 0) && (test_name != "unknown")) begin
      $display("ERROR no frame completed");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
