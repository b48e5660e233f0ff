// Slice bench: estimate and one short dwell per mode on eight generated carriers, peak words checked against the reference model.
`timescale 1ns/1ps

module slice_tb;

  import uvira_pkg::*;

  localparam real HALF_PERIOD = 3.846;
  localparam int PEAK_WORDS = CARRIERS * 6;
  localparam int STATUS_GAP = 16;               // cycles between STATUS polls
  localparam int ABSENT_TAG = 5;                // carrier removed in the last dwell
  localparam int SATURATED_TAG = 6;             // carrier given the largest gain
  localparam int READY_LATENCY = 10;            // pins to the frame ready report

  // REGISTER ADDRESSES
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DWELL_FRAMES = 6'h01;
  localparam logic [5:0] ADDR_DWELL_CYCLES = 6'h02;
  localparam logic [5:0] ADDR_SILENCE = 6'h03;
  localparam logic [5:0] ADDR_LANE_OFFSET = 6'h04;
  localparam logic [5:0] ADDR_ACC_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_TAP_SEL = 6'h06;
  localparam logic [5:0] ADDR_TAP_SHIFT = 6'h07;
  localparam logic [5:0] ADDR_GAIN = 6'h08;
  localparam logic [5:0] ADDR_FRAMES = 6'h10;
  localparam logic [5:0] ADDR_FRAME_COUNT = 6'h18;
  localparam logic [5:0] ADDR_STALL_COUNT = 6'h19;
  localparam logic [5:0] ADDR_DWELL_USED = 6'h1A;

  // DUT SIGNALS
  logic                    clk;
  logic                    rst_n;
  logic                    in_valid;
  logic [TAG_W-1:0]        in_tag;
  logic [SAMPLE_W-1:0]     in_i;
  logic [SAMPLE_W-1:0]     in_q;
  logic                    cfg_valid;
  logic                    cfg_write;
  logic [5:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic                    cfg_rvalid;
  logic [31:0]             cfg_rdata;
  logic                    pk_valid;
  logic                    pk_ready;
  logic [TAG_W-1:0]        pk_carrier;
  logic [2:0]              pk_index;
  logic [31:0]             pk_data;
  logic                    pk_last;
  logic [1:0]              tap_valid;
  logic [31:0]             tap_data;
  logic [SLICE_CHAINS-1:0] scan_out;

  cse_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_i(in_i),
    .in_q(in_q),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_carrier(pk_carrier),
    .pk_index(pk_index),
    .pk_data(pk_data),
    .pk_last(pk_last),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCK AND CYCLE COUNT
  // Every process works at the falling edge; cycle n is the one that ends
  // with rising edge n + 1.
  longint cycle;
  int     errors;
  int     checks;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD) clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // STREAM
  // Every sample that enters the slice is kept with its cycle at the pins.
  carrier_gen_pkg::carrier_stream    stream;
  carrier_gen_pkg::carrier_generator generator [CARRIERS];
  bit                                stream_on;
  int                                sample_i [CARRIERS][$];
  int                                sample_q [CARRIERS][$];
  longint                            sample_cycle [CARRIERS][$];

  task automatic make_carriers(input int seed);
    carrier_gen_pkg::carrier_config_t cfg [CARRIERS];
    cfg[0] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_BPSK, 101 + 1000 * seed);
    cfg[0].symbol_rate = 1.0e6;
    cfg[0].level_dbfs = -6.0;
    cfg[1] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_QPSK, 202 + 1000 * seed);
    cfg[1].symbol_rate = 2.0e6;
    cfg[1].offset = 40.0e3;
    cfg[1].level_dbfs = -12.0;
    cfg[2] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_PSK8, 303 + 1000 * seed);
    cfg[2].symbol_rate = 1.5e6;
    cfg[2].level_dbfs = -18.0;
    cfg[3] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_QAM16, 404 + 1000 * seed);
    cfg[3].symbol_rate = 0.8e6;
    cfg[3].offset = -25.0e3;
    cfg[3].level_dbfs = -9.0;
    cfg[4] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_ASK, 505 + 1000 * seed);
    cfg[4].levels = 4;
    cfg[4].symbol_rate = 1.2e6;
    cfg[4].level_dbfs = -10.0;
    cfg[5] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_BFSK, 606 + 1000 * seed);
    cfg[5].symbol_rate = 0.6e6;
    cfg[5].level_dbfs = -15.0;
    cfg[6] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_QPSK, 707 + 1000 * seed);
    cfg[6].symbol_rate = 3.0e6;
    cfg[6].rolloff = 0.2;
    cfg[6].level_dbfs = -3.0;
    cfg[7] = carrier_gen_pkg::default_config(carrier_gen_pkg::KIND_NOISE, 808 + 1000 * seed);
    cfg[7].level_dbfs = -24.0;
    stream = new();
    for (int c = 0; c < CARRIERS; c++) begin
      generator[c] = new(cfg[c]);
      stream.set_carrier(c, generator[c]);
    end
  endtask

  always @(negedge clk) begin
    bit               valid;
    logic [2:0]       tag;
    logic [11:0]      value_i;
    logic [11:0]      value_q;
    if (stream_on) begin
      stream.next(valid, tag, value_i, value_q);
      in_valid <= valid;
      in_tag <= tag;
      in_i <= value_i;
      in_q <= value_q;
    end else begin
      in_valid <= 1'b0;
      in_tag <= '0;
      in_i <= '0;
      in_q <= '0;
    end
  end

  // A sample enters when rst_n is high at the edge that takes it.
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      sample_i[in_tag].push_back(int'($signed(in_i)));
      sample_q[in_tag].push_back(int'($signed(in_q)));
      sample_cycle[in_tag].push_back(cycle);
    end
  end

  // REGISTER BUS
  task automatic cfg_write_word(input logic [5:0] addr, input logic [31:0] data);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= addr;
    cfg_wdata <= data;
    @(negedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    cfg_wdata <= '0;
  endtask

  // The answer must come exactly three cycles after the request at the pins.
  task automatic cfg_read_word(input logic [5:0] addr, output logic [31:0] data);
    longint requested;
    requested = cycle;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= addr;
    @(negedge clk);
    cfg_valid <= 1'b0;
    repeat (2) begin
      check(cfg_rvalid === 1'b0, $sformatf("cfg_rvalid early for address %h", addr));
      @(negedge clk);
    end
    check(cycle == requested + 3, "read timing in the bench");
    check(cfg_rvalid === 1'b1, $sformatf("no cfg_rvalid 3 cycles after a read of %h", addr));
    data = cfg_rdata;
    check(!$isunknown(data), $sformatf("unknown read data at %h", addr));
  endtask

  always @(negedge clk) begin
    if (rst_n && !cfg_rvalid) begin
      checks++;
      if (cfg_rdata !== 32'd0) begin
        fail("cfg_rdata not 0 without cfg_rvalid");
      end
    end
  end

  task automatic expect_register(input logic [5:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    cfg_read_word(addr, data);
    check(data === expected, $sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // PEAK STREAM
  // pk_ready is random; a word moves when pk_valid and pk_ready are both 1.
  logic [2:0]  peak_carrier [$];
  logic [2:0]  peak_index [$];
  logic [31:0] peak_data [$];
  logic        peak_last [$];
  logic        pk_valid_before;
  int          ready_percent;
  int          lane_offset;

  always @(negedge clk) begin
    bit ready_now;
    if (!rst_n) begin
      pk_ready <= 1'b0;
      pk_valid_before = 1'b0;
    end else begin
      ready_now = ($urandom_range(99) < ready_percent);
      pk_ready <= ready_now;
      checks++;
      if ($isunknown(pk_valid)) begin
        fail("pk_valid unknown");
      end
      if (pk_valid && pk_valid_before) begin
        fail("pk_valid high in two cycles in a row");
      end
      if (pk_valid && ready_now) begin
        peak_carrier.push_back(pk_carrier);
        peak_index.push_back(pk_index);
        peak_data.push_back(pk_data);
        peak_last.push_back(pk_last);
      end
      pk_valid_before = pk_valid;
    end
  end

  // FRAMES AS CAPTURED
  // A frame is the 256 consecutive samples of its carrier that end with the
  // sample completing its last word pair; that sample is at the pins 10
  // cycles before the ready report. The frame's word pairs are kept as they
  // are written to the lane and compared with the nonlinear unit's model.
  typedef struct {
    int carrier;
    int first;                                  // index of point 0 in the carrier's samples
  } frame_t;

  logic [1:0]  dwell_mode;
  int          gain_value [CARRIERS];
  bit          dwell_open;
  frame_t      slot_frame [LANES][SLOTS];
  bit          slot_known [LANES][SLOTS];
  logic [127:0] slot_pairs [LANES][SLOTS][64];
  frame_t      accumulated [$];
  longint      done_cycle [$];
  longint      start_cycle [LANES][$];
  int          frames_ready;
  int          capture_writes;
  int          stall_pulses;
  int          frame_done_total;
  int          ready_latency_misses;

  function automatic logic [31:0] model_point(input int carrier, input int index);
    int out_i;
    int out_q;
    cse_model_pkg::nonlinear(dwell_mode,
                             cse_model_pkg::apply_gain(sample_i[carrier][index], gain_value[carrier]),
                             cse_model_pkg::apply_gain(sample_q[carrier][index], gain_value[carrier]),
                             out_i, out_q);
    return {16'(out_q), 16'(out_i)};
  endfunction

  function automatic void frame_ready_seen(input int lane, input int slot, input int carrier);
    int last;
    int first;
    int wrong;
    logic [127:0] expected;
    last = -1;
    for (int n = sample_cycle[carrier].size() - 1; n >= 0; n--) begin
      if (sample_cycle[carrier][n] <= cycle - (READY_LATENCY - 1)) begin
        last = n;
        break;
      end
    end
    checks++;
    if (last < 255) begin
      fail($sformatf("lane %0d slot %0d carrier %0d ready with only %0d samples delivered", lane, slot, carrier, last + 1));
      slot_known[lane][slot] = 1'b0;
      return;
    end
    if (sample_cycle[carrier][last] != cycle - READY_LATENCY) begin
      ready_latency_misses++;
    end
    first = last - 255;
    wrong = 0;
    for (int p = 0; p < 64; p++) begin
      expected = {model_point(carrier, first + 4 * p + 3), model_point(carrier, first + 4 * p + 2),
                  model_point(carrier, first + 4 * p + 1), model_point(carrier, first + 4 * p)};
      if (slot_pairs[lane][slot][p] !== expected) begin
        if (wrong < 3) begin
          $display("  lane %0d slot %0d carrier %0d pair %0d written %h expected %h", lane, slot, carrier, p,
                   slot_pairs[lane][slot][p], expected);
        end
        wrong++;
      end
    end
    checks++;
    if (wrong != 0) begin
      fail($sformatf("lane %0d slot %0d carrier %0d: %0d of 64 word pairs differ from the last 256 samples",
                     lane, slot, carrier, wrong));
    end
    slot_frame[lane][slot].carrier = carrier;
    slot_frame[lane][slot].first = first;
    slot_known[lane][slot] = 1'b1;
    frames_ready++;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.cap_valid[l] && dut.cap_ready[l]) begin
          capture_writes++;
          slot_pairs[l][dut.cap_slot[l]][dut.cap_pair[l]] = dut.cap_data[l];
        end
        if (dut.stall[l]) begin
          stall_pulses++;
        end
        if (dut.frame_ready[l]) begin
          frame_ready_seen(l, int'(dut.frame_slot[l]), int'(dut.frame_tag[l]));
        end
        if (dut.frame_start[l]) begin
          checks++;
          if (!slot_known[l][dut.frame_start_slot[l]]) begin
            fail($sformatf("lane %0d starts slot %0d with no frame ready in it", l, dut.frame_start_slot[l]));
          end else begin
            accumulated.push_back(slot_frame[l][dut.frame_start_slot[l]]);
          end
          slot_known[l][dut.frame_start_slot[l]] = 1'b0;
          start_cycle[l].push_back(cycle);
          if (!dwell_open) begin
            fail($sformatf("lane %0d starts a frame outside a dwell", l));
          end
        end
      end
      if (dut.frame_done) begin
        frame_done_total++;
        done_cycle.push_back(cycle);
      end
    end
  end

  // BOTH MACROS
  // The lanes assert that every engine access uses both macros. The bench
  // repeats the test, so that the verdict line counts it, and counts the
  // accesses, so that it is seen to be exercised.
  int engine_accesses [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_access
    always @(negedge clk) begin
      if (rst_n && dut.g_lane[l].u_lane.engine_access) begin
        engine_accesses[l]++;
        if (!(dut.g_lane[l].u_lane.mem_a_enable && dut.g_lane[l].u_lane.mem_b_enable)
            || dut.g_lane[l].u_lane.mem_a_write != dut.g_lane[l].u_lane.mem_b_write) begin
          fail($sformatf("lane %0d engine access without both macros", l));
        end
      end
    end
  end

  // REFINER TAPS
  // Tap k follows its carrier from the first pulse after it is enabled,
  // which seeds the running mean and gives 0. Each pulse comes 7 cycles
  // after its sample at the pins, one for every sample of the carrier.
  localparam int TAP_LATENCY = 7;

  bit     tap_check_on;
  bit     tap_ignore;                           // register read-back only
  int     tap_carrier [2];
  int     tap_shift_value [2];
  bit     tap_primed [2];
  longint tap_mean_sum [2];
  int     tap_last_index [2];
  int     tap_pulses [2];

  always @(negedge clk) begin
    int     index;
    int     gained_i;
    int     gained_q;
    longint envelope;
    longint difference;
    logic signed [15:0] expected;
    logic signed [15:0] seen;
    for (int k = 0; k < 2; k++) begin
      if (rst_n && tap_valid[k]) begin
        if (tap_ignore) begin
          continue;
        end
        checks++;
        if (!tap_check_on) begin
          fail($sformatf("tap %0d pulses while it is not enabled", k));
          continue;
        end
        index = -1;
        for (int n = sample_cycle[tap_carrier[k]].size() - 1; n >= 0; n--) begin
          if (sample_cycle[tap_carrier[k]][n] == cycle - TAP_LATENCY) begin
            index = n;
            break;
          end
          if (sample_cycle[tap_carrier[k]][n] < cycle - TAP_LATENCY) begin
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("tap %0d pulse without a sample of carrier %0d 7 cycles before", k, tap_carrier[k]));
          continue;
        end
        gained_i = cse_model_pkg::apply_gain(sample_i[tap_carrier[k]][index], gain_value[tap_carrier[k]]);
        gained_q = cse_model_pkg::apply_gain(sample_q[tap_carrier[k]][index], gain_value[tap_carrier[k]]);
        envelope = longint'(gained_i) * gained_i + longint'(gained_q) * gained_q;
        if (envelope > 32767) begin
          envelope = 32767;
        end
        if (!tap_primed[k]) begin
          difference = 0;
          tap_mean_sum[k] = envelope * 64;
          tap_primed[k] = 1'b1;
        end else begin
          checks++;
          if (index != tap_last_index[k] + 1) begin
            fail($sformatf("tap %0d skipped %0d samples of its carrier", k, index - tap_last_index[k] - 1));
          end
          difference = envelope - (tap_mean_sum[k] >>> 6);
          tap_mean_sum[k] = tap_mean_sum[k] + difference;
        end
        tap_last_index[k] = index;
        tap_pulses[k]++;
        expected = 16'(difference >>> tap_shift_value[k]);
        seen = tap_data[16 * k +: 16];
        if (seen !== expected) begin
          fail($sformatf("tap %0d data %0d, expected %0d", k, seen, expected));
        end
      end
    end
  end

  // RESET
  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
  endtask

  // ESTIMATE
  task automatic run_estimate();
    logic [31:0] data;
    longint      command_cycle;
    int          expected;
    int          alternative;
    cse_model_pkg::sample_frame_t frame_i;
    cse_model_pkg::sample_frame_t frame_q;
    int          first;
    longint      window_start;
    longint      next_start;

    command_cycle = cycle;
    cfg_write_word(ADDR_CTRL, 32'h0000_0008);
    cfg_read_word(ADDR_CTRL, data);
    check(data[1] === 1'b1, "estimate_busy not set right after ESTIMATE");
    do begin
      repeat (STATUS_GAP) @(negedge clk);
      cfg_read_word(ADDR_CTRL, data);
    end while (data[1] && cycle - command_cycle < 40000);
    check(data[1] === 1'b0, "estimate does not end");
    $display("estimate ended within %0d cycles of the command", cycle - command_cycle);
    check(cycle - command_cycle < 8 * 2050 + 30 + 2 * STATUS_GAP, "estimate took longer than about 16,400 cycles");

    // carrier 0 takes samples at the pins from 2 cycles after the command on, and
    // each later carrier from the third cycle after the previous one's last sample
    window_start = command_cycle + 2;
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_read_word(ADDR_GAIN + 6'(c), data);
      gain_value[c] = int'($signed(data[3:0]));
      first = 0;
      while (sample_cycle[c][first] < window_start) begin
        first++;
      end
      for (int n = 0; n < BINS; n++) begin
        frame_i[n] = sample_i[c][first + n];
        frame_q[n] = sample_q[c][first + n];
      end
      expected = cse_model_pkg::estimate_gain(frame_i, frame_q);
      next_start = sample_cycle[c][first + BINS - 1] + 3;
      first = 0;
      while (sample_cycle[c][first] < window_start - 1) begin
        first++;
      end
      window_start = next_start;
      for (int n = 0; n < BINS; n++) begin
        frame_i[n] = sample_i[c][first + n];
        frame_q[n] = sample_q[c][first + n];
      end
      alternative = cse_model_pkg::estimate_gain(frame_i, frame_q);
      check(gain_value[c] == expected, $sformatf("carrier %0d gain %0d, model %0d", c, gain_value[c], expected));
      if (alternative != expected) begin
        $display("NOTE carrier %0d: a window one cycle earlier gives gain %0d", c, alternative);
      end
      $display("carrier %0d gain %0d", c, gain_value[c]);
    end
  endtask

  // DWELL
  cse_model_pkg::dwell_accumulator model_sums;
  int frame_count_expected;

  // SYMBOL-RATE BIN
  // Rank of a bin from the model's sums, as the peak search ranks in MODE_ENV
  function automatic longint env_rank(input int carrier, input int bin);
    longint score;
    longint left;
    longint right;
    left = model_sums.sums[carrier][(bin + 255) % 256];
    right = model_sums.sums[carrier][(bin + 1) % 256];
    score = model_sums.sums[carrier][bin] + ((left > right) ? left : right);
    return score - model_sums.sums[carrier][(bin + 254) % 256]
           - model_sums.sums[carrier][(bin == 127) ? 125 : (bin + 2) % 256];
  endfunction

  // Index 0 [31:24] against lines 1 and 2 as sent: in MODE_ENV line 2 where its bin is above line 1's and
  // twice its rank is at least line 1's (signed ranks), line 1 otherwise or without a line 2, 0 without a
  // line; 0 in MODE_SQ and MODE_QUAD. The sums are the model's, the rule is applied here apart from the
  // model's peak search.
  function automatic void check_rate_bins(input logic [1:0] mode, input string name);
    int line_one;
    int line_two;
    int rate_bin;
    int from_line_two;
    int at_edge;
    int below;
    from_line_two = 0;
    at_edge = 0;
    below = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      rate_bin = 0;
      if (mode != MODE_SQ && mode != MODE_QUAD && peak_data[6 * c + 1] != 32'd0) begin
        line_one = int'(peak_data[6 * c + 1][31:24]);
        rate_bin = line_one;
        if (peak_data[6 * c + 2] != 32'd0) begin
          line_two = int'(peak_data[6 * c + 2][31:24]);
          if (2 * env_rank(c, line_two) >= env_rank(c, line_one)) begin
            if (line_two > line_one) begin
              rate_bin = line_two;
              from_line_two++;
            end else begin
              below++;
            end
          end
          if (2 * env_rank(c, line_two) == env_rank(c, line_one)) begin
            at_edge++;
          end
        end
      end
      check(peak_data[6 * c][31:24] === 8'(rate_bin),
            $sformatf("dwell %s carrier %0d: symbol-rate bin %0d, by the rule %0d", name, c, peak_data[6 * c][31:24],
                      rate_bin));
    end
    $display("dwell %s: symbol-rate bins checked by the rule, line 2 for %0d carriers, %0d with 2 R2 = R1, %0d line 1 above a line 2 with 2 R2 >= R1",
             name, from_line_two, at_edge, below);
  endfunction

  task automatic run_dwell(input logic [1:0] mode, input int frames_target, input logic [31:0] cycle_limit,
                           input int acc_shift, input int absent, input int abort_after, input string name);
    logic [31:0]  data;
    logic [31:0]  frames_read;
    longint       command_cycle;
    int           frames_of [CARRIERS];
    bit           short_expected;
    bit           frames_flag [CARRIERS];
    cse_model_pkg::dwell_words_t expected;
    cse_model_pkg::sample_frame_t frame_i;
    cse_model_pkg::sample_frame_t frame_q;
    int           wrong;
    int           middle_first;
    int           middle_last;
    real          interval;
    int           lane_spacing_checks;
    int           lane_spacing_misses;
    bit           aborted;

    $display("dwell %s: mode %0d, %0d frames per carrier, cycle limit %0d, shift %0d", name, mode, frames_target,
             cycle_limit, acc_shift);
    cfg_write_word(ADDR_DWELL_FRAMES, 32'(frames_target));
    cfg_write_word(ADDR_DWELL_CYCLES, cycle_limit);
    cfg_write_word(ADDR_ACC_SHIFT, 32'(acc_shift));
    expect_register(ADDR_DWELL_FRAMES, 32'(frames_target), "DWELL_FRAMES");
    expect_register(ADDR_ACC_SHIFT, 32'(acc_shift), "ACC_SHIFT");

    accumulated.delete();
    done_cycle.delete();
    for (int l = 0; l < LANES; l++) begin
      start_cycle[l].delete();
    end
    peak_carrier.delete();
    peak_index.delete();
    peak_data.delete();
    peak_last.delete();
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_known[l][s] = 1'b0;
      end
    end
    dwell_mode = mode;
    dwell_open = 1'b1;

    command_cycle = cycle;
    cfg_write_word(ADDR_CTRL, 32'h1 | (32'(mode) << 1));
    cfg_read_word(ADDR_CTRL, data);
    check(data[0] === 1'b1, "dwell_busy not set right after DWELL_START");
    check(data[5:4] === mode, $sformatf("STATUS mode %0d, written %0d", data[5:4], mode));
    aborted = 1'b0;
    do begin
      repeat (STATUS_GAP) @(negedge clk);
      if (abort_after > 0 && !aborted && cycle - command_cycle >= abort_after) begin
        cfg_write_word(ADDR_CTRL, 32'h0000_0010);
        aborted = 1'b1;
        $display("dwell %s: ABORT %0d cycles after the command", name, cycle - command_cycle);
      end
      cfg_read_word(ADDR_CTRL, data);
    end while (data[0] && cycle - command_cycle < 200000);
    check(data[0] === 1'b0, "dwell does not end");
    check(data[5:4] === mode, "STATUS mode changed during the dwell");
    dwell_open = 1'b0;
    $display("dwell %s ended within %0d cycles of the command", name, cycle - command_cycle);

    // frame counts
    for (int c = 0; c < CARRIERS; c++) begin
      frames_of[c] = 0;
    end
    foreach (accumulated[n]) begin
      frames_of[accumulated[n].carrier]++;
    end
    short_expected = (absent >= 0) || aborted;
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_read_word(ADDR_FRAMES + 6'(c), frames_read);
      frames_flag[c] = frames_read[16];
      check(int'(frames_read[12:0]) == frames_of[c],
            $sformatf("FRAMES[%0d] reads %0d, %0d frames were transformed", c, frames_read[12:0], frames_of[c]));
      if (aborted) begin
        check(frames_of[c] < frames_target, $sformatf("carrier %0d reached its target before the ABORT", c));
      end else if (c == absent) begin
        check(frames_of[c] == 0, $sformatf("absent carrier %0d has %0d frames", c, frames_of[c]));
      end else begin
        check(frames_of[c] == frames_target,
              $sformatf("carrier %0d has %0d frames, target %0d", c, frames_of[c], frames_target));
      end
    end
    cfg_read_word(ADDR_DWELL_USED, data);
    if (absent >= 0) begin
      check(data == cycle_limit, $sformatf("DWELL_USED %0d after a dwell ended by the limit %0d", data, cycle_limit));
    end else begin
      check(data < cycle_limit, $sformatf("DWELL_USED %0d reaches the limit %0d", data, cycle_limit));
    end

    // expected peak words from the frames as captured
    model_sums.start(mode, acc_shift);
    foreach (accumulated[n]) begin
      for (int k = 0; k < BINS; k++) begin
        frame_i[k] = sample_i[accumulated[n].carrier][accumulated[n].first + k];
        frame_q[k] = sample_q[accumulated[n].carrier][accumulated[n].first + k];
      end
      model_sums.add_frame(accumulated[n].carrier, frame_i, frame_q, gain_value[accumulated[n].carrier]);
    end
    model_sums.dwell_words(short_expected, expected);
    for (int c = 0; c < CARRIERS; c++) begin
      check(frames_flag[c] == model_sums.saturated[c],
            $sformatf("FRAMES[%0d] saturation flag %0d, model %0d", c, frames_flag[c], model_sums.saturated[c]));
    end

    check(peak_data.size() == PEAK_WORDS, $sformatf("%0d peak words, expected %0d", peak_data.size(), PEAK_WORDS));
    wrong = 0;
    for (int w = 0; w < PEAK_WORDS && w < peak_data.size(); w++) begin
      checks++;
      if (peak_carrier[w] !== 3'(w / 6) || peak_index[w] !== 3'(w % 6) || peak_last[w] !== (w == PEAK_WORDS - 1)
          || peak_data[w] !== expected[w]) begin
        wrong++;
        errors++;
        $display("ERROR dwell %s word %0d: carrier %0d index %0d last %0d data %h, expected carrier %0d index %0d data %h",
                 name, w, peak_carrier[w], peak_index[w], peak_last[w], peak_data[w], w / 6, w % 6, expected[w]);
      end
    end
    $display("dwell %s: %0d frames accumulated, %0d of %0d peak words differ", name, accumulated.size(), wrong,
             peak_data.size());
    if (peak_data.size() == PEAK_WORDS) begin
      check_rate_bins(mode, name);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      $display("  carrier %0d: frames %0d bin0 %h line1 %h line2 %h status %h", c, frames_of[c],
               expected[6 * c], expected[6 * c + 1], expected[6 * c + 2], expected[6 * c + 5]);
    end

    // throughput: with both lanes busy each lane starts one frame per grid
    // period, so the slice accumulates a frame every 550 cycles
    frame_count_expected += accumulated.size();
    check(done_cycle.size() == accumulated.size(),
          $sformatf("%0d frames done, %0d started", done_cycle.size(), accumulated.size()));
    if (!short_expected && done_cycle.size() >= 16 && lane_offset == LANE_OFFSET_RESET) begin
      middle_first = 4;
      middle_last = done_cycle.size() - 5;
      if ((middle_last - middle_first) % 2 != 0) begin
        middle_last--;
      end
      interval = real'(done_cycle[middle_last] - done_cycle[middle_first]) / (middle_last - middle_first);
      $display("dwell %s: %.1f cycles per frame between frames %0d and %0d", name, interval, middle_first,
               middle_last);
      check(interval >= 540.0 && interval <= 560.0, $sformatf("%.1f cycles per slice frame", interval));
      lane_spacing_checks = 0;
      lane_spacing_misses = 0;
      for (int l = 0; l < LANES; l++) begin
        check(start_cycle[l].size() >= 4, $sformatf("lane %0d started only %0d frames", l, start_cycle[l].size()));
        for (int n = 1; n + 1 < start_cycle[l].size(); n++) begin
          lane_spacing_checks++;
          if (start_cycle[l][n] - start_cycle[l][n - 1] != FRAME_GRID) begin
            lane_spacing_misses++;
            $display("  lane %0d frame %0d starts %0d cycles after the one before", l, n,
                     start_cycle[l][n] - start_cycle[l][n - 1]);
          end
        end
      end
      $display("dwell %s: %0d lane start spacings, %0d not %0d cycles", name, lane_spacing_checks,
               lane_spacing_misses, FRAME_GRID);
      check(lane_spacing_misses == 0, "lane frame starts off the grid inside a dwell");
    end

    // slice counters
    cfg_read_word(ADDR_FRAME_COUNT, data);
    check(data == frame_count_expected, $sformatf("FRAME_COUNT %0d, expected %0d", data, frame_count_expected));
    check(data == frame_done_total, $sformatf("FRAME_COUNT %0d, %0d frame_done pulses", data, frame_done_total));
    cfg_read_word(ADDR_STALL_COUNT, data);
    $display("STALL_COUNT %0d after %0d capture writes and %0d frames; %.1f stalls per frame", data,
             capture_writes, frame_count_expected, real'(data) / frame_count_expected);
    check(data == stall_pulses, $sformatf("STALL_COUNT %0d, lanes pulsed %0d", data, stall_pulses));
    check(data <= capture_writes, "more stalls than capture writes");
    check(data <= 64 * frame_count_expected + 64 * 6, "more than 64 stalls per frame");
    check(data > 0, "no stall at all while captures overlap transforms");
  endtask

  // RESET IN MID-DWELL
  // Requests presented in reset are dropped, outputs stay low, and every
  // register and counter starts again from its reset value.
  task automatic run_reset_in_dwell();
    logic [31:0] data;
    cfg_write_word(ADDR_DWELL_FRAMES, 32'd4);
    cfg_write_word(ADDR_CTRL, 32'h1 | (32'(MODE_QUAD) << 1));
    dwell_open = 1'b1;
    dwell_mode = MODE_QUAD;
    repeat (5000) @(negedge clk);
    $display("reset of 4 cycles in mid-dwell at cycle %0d", cycle);
    rst_n <= 1'b0;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= ADDR_CTRL;
    repeat (4) begin
      @(negedge clk);
      tap_check_on = 1'b0;
      dwell_open = 1'b0;
      check(pk_valid === 1'b0 && tap_valid === 2'b00, "pk_valid or tap_valid high in reset");
    end
    cfg_valid <= 1'b0;
    rst_n <= 1'b1;
    repeat (4) begin
      @(negedge clk);
      check(cfg_rvalid === 1'b0, "answer to a request presented in reset");
      check(pk_valid === 1'b0 && tap_valid === 2'b00, "pk_valid or tap_valid high after reset");
    end

    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_known[l][s] = 1'b0;
      end
    end
    frame_count_expected = 0;
    frame_done_total = 0;
    capture_writes = 0;
    stall_pulses = 0;

    cfg_read_word(ADDR_CTRL, data);
    check(data === 32'h0000_0008, $sformatf("STATUS after a reset in mid-dwell %h, expected clear_busy only", data));
    expect_register(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after reset");
    expect_register(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT after reset");
    expect_register(ADDR_TAP_SEL, 32'd0, "TAP_SEL after reset");
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_read_word(ADDR_GAIN + 6'(c), data);
      check(data === 32'd0, $sformatf("GAIN[%0d] after reset %h", c, data));
      gain_value[c] = 0;
      cfg_read_word(ADDR_FRAMES + 6'(c), data);
      check(data === 32'd0, $sformatf("FRAMES[%0d] after reset %h", c, data));
    end
    cfg_write_word(ADDR_SILENCE, 32'd256);
    cfg_write_word(ADDR_LANE_OFFSET, 32'(lane_offset));
    cfg_read_word(ADDR_CTRL, data);
    check(data[3] === 1'b1, "clear already over when the next dwell starts");
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] data;
    int          seed;

    errors = 0;
    checks = 0;
    frame_count_expected = 0;
    frame_done_total = 0;
    frames_ready = 0;
    capture_writes = 0;
    stall_pulses = 0;
    engine_accesses = '{default: 0};
    ready_latency_misses = 0;
    dwell_open = 1'b0;
    tap_check_on = 1'b0;
    tap_ignore = 1'b0;
    dwell_mode = MODE_ENV;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_known[l][s] = 1'b0;
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("lane_offset=%d", lane_offset)) begin
      lane_offset = LANE_OFFSET_RESET;
    end
    void'($urandom(seed));
    model_sums = new();

    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    pk_ready = 1'b0;
    make_carriers(seed);
    stream_on = 1'b1;

    // reset with the stream running
    repeat (3) @(negedge clk);
    apply_reset(8);
    check(pk_valid === 1'b0 && cfg_rvalid === 1'b0 && tap_valid === 2'b00, "outputs active right after reset");

    // reset values
    cfg_read_word(ADDR_CTRL, data);
    check(data === 32'h0000_0008, $sformatf("STATUS after reset %h, expected clear_busy only", data));
    expect_register(ADDR_DWELL_FRAMES, 32'd64, "DWELL_FRAMES");
    expect_register(ADDR_DWELL_CYCLES, 32'h0100_0000, "DWELL_CYCLES");
    expect_register(ADDR_SILENCE, 32'd1024, "SILENCE");
    expect_register(ADDR_LANE_OFFSET, 32'd550, "LANE_OFFSET");
    expect_register(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    expect_register(ADDR_STALL_COUNT, 32'd0, "STALL_COUNT");

    // register setup
    cfg_write_word(ADDR_SILENCE, 32'd256);
    cfg_write_word(ADDR_LANE_OFFSET, 32'(lane_offset));
    expect_register(ADDR_LANE_OFFSET, 32'(lane_offset), "LANE_OFFSET");
    tap_ignore = 1'b1;
    cfg_write_word(ADDR_TAP_SEL, 32'h0000_00B9);
    cfg_write_word(ADDR_TAP_SHIFT, 32'h0000_0201);
    expect_register(ADDR_SILENCE, 32'd256, "SILENCE");
    expect_register(ADDR_TAP_SEL, 32'h0000_00B9, "TAP_SEL");
    expect_register(ADDR_TAP_SHIFT, 32'h0000_0201, "TAP_SHIFT");
    cfg_write_word(ADDR_TAP_SEL, 32'h0000_0000);
    repeat (TAP_LATENCY + 3) @(negedge clk);
    tap_ignore = 1'b0;

    // unmapped addresses read 0, read-only registers ignore writes
    cfg_write_word(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    cfg_write_word(6'h20, 32'hFFFF_FFFF);
    expect_register(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    expect_register(6'h1B, 32'd0, "address 0x1B");
    expect_register(6'h20, 32'd0, "address 0x20");
    expect_register(6'h3F, 32'd0, "address 0x3F");
    cfg_write_word(ADDR_DWELL_FRAMES, 32'd0);
    expect_register(ADDR_DWELL_FRAMES, 32'd1, "DWELL_FRAMES written 0");
    cfg_write_word(ADDR_DWELL_FRAMES, 32'd5000);
    expect_register(ADDR_DWELL_FRAMES, 32'd4096, "DWELL_FRAMES written 5000");

    // estimate
    run_estimate();

    do begin
      cfg_read_word(ADDR_CTRL, data);
    end while (data[3]);

    // taps on carriers 1 and 3 from here, with the gains settled
    repeat (20) @(negedge clk);
    tap_carrier = '{1, 3};
    tap_shift_value = '{1, 2};
    tap_primed = '{0, 0};
    tap_pulses = '{0, 0};
    tap_check_on = 1'b1;
    cfg_write_word(ADDR_TAP_SEL, 32'h0000_00B9);

    // one short dwell per mode, then one with a carrier absent
    run_dwell(MODE_ENV, 2, 32'h0100_0000, 6, -1, 0, "env");
    run_dwell(MODE_SQ, 3, 32'h0100_0000, 6, -1, 0, "square");
    run_dwell(MODE_QUAD, 4, 32'h0100_0000, 11, -1, 0, "quad");

    // ABORT in mid-dwell, with the MODE field of the write ignored
    run_dwell(MODE_QUAD, 64, 32'h0100_0000, 11, -1, 7000, "abort");

    // a clipped carrier puts 32767^2 into bin 0 per frame, so five frames
    // without shift saturate its sums
    cfg_write_word(ADDR_GAIN + 6'(SATURATED_TAG), 32'd7);
    gain_value[SATURATED_TAG] = 7;
    run_dwell(MODE_ENV, 5, 32'h0100_0000, 0, -1, 0, "saturate");
    check(model_sums.saturated[SATURATED_TAG] == 1'b1, "the saturation dwell does not saturate in the model");

    $display("tap pulses %0d and %0d checked", tap_pulses[0], tap_pulses[1]);
    check(tap_pulses[0] > 1000 && tap_pulses[1] > 1000, "too few tap pulses");

    // a 4-cycle reset in mid-dwell, then a dwell started during the clear
    run_reset_in_dwell();
    run_dwell(MODE_ENV, 2, 32'h0100_0000, 6, -1, 0, "after reset");

    stream.set_carrier(ABSENT_TAG, null);
    repeat (20) @(negedge clk);
    run_dwell(MODE_SQ, 2, 32'd16000, 6, ABSENT_TAG, 0, "absent");

    $display("%0d frames ready, %0d capture writes, %0d ready reports off the 10-cycle latency", frames_ready,
             capture_writes, ready_latency_misses);
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d: %0d engine accesses under the both-macros assertion", l, engine_accesses[l]);
      check(engine_accesses[l] > 0, $sformatf("no engine access seen in lane %0d", l));
    end
    check(ready_latency_misses == 0, "ready reports off the documented latency");
    $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("slice bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD * 400000);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
