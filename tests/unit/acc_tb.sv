// Unit bench of the accumulator: random final passes from both lanes, resets, saturation and the peak stream.
`timescale 1ns/1ps

module acc_tb;

  import uvira_pkg::*;

  localparam real HALF_PERIOD = 3.846;
  localparam int PEAK_WORDS = 48;

  // DUT SIGNALS
  logic                   clk;
  logic                   rst_n;
  logic [LANES-1:0]       fp_valid;
  logic [LANES-1:0]       fp_ready;
  logic [LANES-1:0][2:0]  fp_carrier;
  logic [LANES-1:0][6:0]  fp_pair;
  logic [LANES-1:0][63:0] fp_power;
  logic [LANES-1:0]       fp_last;
  logic [4:0]             acc_shift;
  logic [1:0]             mode;
  logic                   dwell_start;
  logic                   dwell_short;
  logic [103:0]           frames;
  logic                   peak_start;
  logic                   peak_busy;
  logic                   peak_done;
  logic                   clear_busy;
  logic                   frame_done;
  logic [2:0]             frame_carrier;
  logic [7:0]             sat;
  logic                   pk_valid;
  logic                   pk_ready;
  logic [2:0]             pk_carrier;
  logic [2:0]             pk_index;
  logic [31:0]            pk_data;
  logic                   pk_last;

  accumulator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_carrier(fp_carrier),
    .fp_pair(fp_pair),
    .fp_power(fp_power),
    .fp_last(fp_last),
    .acc_shift(acc_shift),
    .mode(mode),
    .dwell_start(dwell_start),
    .dwell_short(dwell_short),
    .frames(frames),
    .peak_start(peak_start),
    .peak_busy(peak_busy),
    .peak_done(peak_done),
    .clear_busy(clear_busy),
    .frame_done(frame_done),
    .frame_carrier(frame_carrier),
    .sat(sat),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_carrier(pk_carrier),
    .pk_index(pk_index),
    .pk_data(pk_data),
    .pk_last(pk_last)
  );

  // CLOCK AND CYCLE COUNT
  longint cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REFERENCE MODEL
  logic [31:0] model_sum [8][256];
  bit          model_sat [8];
  int          expected_frames [8];
  int          seen_frames [8];
  int          errors;
  bit          abort_lanes;
  longint      last_accept_cycle [LANES];
  longint      last_frame_cycle;
  int          checks;
  bit          expect_line_127;
  int          expected_rate_bin [8];         // bin in peak word 0 [31:24] by hand, -1 unchecked
  int          expected_line_bin [8][2];      // bins of lines 1 and 2 by hand, 0 missing, -1 unchecked
  logic [31:0] directed_power [8][256];

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  function automatic void model_clear_carrier(input int carrier);
    for (int bin = 0; bin < 256; bin++) begin
      model_sum[carrier][bin] = 32'd0;
    end
  endfunction

  function automatic void model_clear();
    for (int carrier = 0; carrier < 8; carrier++) begin
      model_sat[carrier] = 1'b0;
      model_clear_carrier(carrier);
    end
  endfunction

  function automatic void model_add(input int carrier, input int pair, input logic [63:0] power, input int shift);
    logic [32:0] total;
    total = {1'b0, model_sum[carrier][pair]} + {1'b0, power[31:0] >> shift};
    if (total[32]) begin
      model_sat[carrier] = 1'b1;
      total = 33'h0_FFFF_FFFF;
    end
    model_sum[carrier][pair] = total[31:0];
    total = {1'b0, model_sum[carrier][pair + 128]} + {1'b0, power[63:32] >> shift};
    if (total[32]) begin
      model_sat[carrier] = 1'b1;
      total = 33'h0_FFFF_FFFF;
    end
    model_sum[carrier][pair + 128] = total[31:0];
  endfunction

  function automatic logic [23:0] float24(input logic [32:0] value);
    int top;
    int exponent;
    logic [32:0] mantissa;
    top = -1;
    for (int position = 0; position < 33; position++) begin
      if (value[position]) begin
        top = position;
      end
    end
    exponent = (top >= 18) ? top - 17 : 0;
    mantissa = value >> exponent;
    return {6'(exponent), mantissa[17:0]};
  endfunction

  // Expected six peak words of one carrier from the contract's rules.
  function automatic void model_words(input int carrier, input bit env, input bit short_flag, input bit sat_flag,
                                      output logic [31:0] words [6]);
    logic [32:0] score [256];
    longint      rank [256];
    bit          candidate [256];
    int          best;
    int          line_bin [4];
    int          rate_bin;
    for (int index = 0; index < 6; index++) begin
      words[index] = 32'd0;
    end
    words[5] = {17'd0, short_flag, sat_flag, 13'(seen_frames[carrier])};
    if (seen_frames[carrier] == 0) begin
      return;
    end
    words[0] = {8'd0, float24({1'b0, model_sum[carrier][0]})};
    for (int bin = 0; bin < 256; bin++) begin
      logic [31:0] left;
      logic [31:0] right;
      logic [31:0] centre;
      left = model_sum[carrier][(bin + 255) % 256];
      right = model_sum[carrier][(bin + 1) % 256];
      centre = model_sum[carrier][bin];
      candidate[bin] = (centre > left) && (centre >= right);
      if (env && (bin < 2 || bin > 127)) begin
        candidate[bin] = 1'b0;
      end
      score[bin] = {1'b0, centre} + {1'b0, (left > right) ? left : right};
      rank[bin] = longint'(score[bin]);
      if (env) begin
        // at bin 127 the bin above is bin 125, since bin 129 mirrors bin 127
        rank[bin] -= longint'(model_sum[carrier][(bin + 254) % 256])
                     + longint'(model_sum[carrier][(bin == 127) ? 125 : (bin + 2) % 256]);
      end
    end
    // line 1 by score, lines 2 to 4 by rank; the lower bin wins a tie
    for (int line = 0; line < 4; line++) begin
      best = -1;
      for (int bin = 0; bin < 256; bin++) begin
        if (candidate[bin] && (best < 0 || (line == 0 ? score[bin] > score[best] : rank[bin] > rank[best]))) begin
          best = bin;
        end
      end
      line_bin[line] = best;
      if (best >= 0) begin
        candidate[best] = 1'b0;
        words[line + 1] = {8'(best), float24(score[best])};
      end
    end
    // SYMBOL-RATE BIN
    // In MODE_ENV line 2 where its bin is above line 1's and 2 R2 >= R1 with signed ranks, else line 1
    rate_bin = 0;
    if (env && line_bin[0] >= 0) begin
      rate_bin = line_bin[0];
      if (line_bin[1] > line_bin[0] && 2 * rank[line_bin[1]] >= rank[line_bin[0]]) begin
        rate_bin = line_bin[1];
      end
    end
    words[0][31:24] = 8'(rate_bin);
  endfunction

  // BANK CONTENTS
  function automatic logic [63:0] bank_word(input int bank, input int address);
    if (bank == 0) begin
      return dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end
    return dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  task automatic bank_fill_random();
    for (int address = 0; address < 512; address++) begin
      dut.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
      dut.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
    end
  endtask

  task automatic check_banks(input string what);
    int mismatches;
    mismatches = 0;
    for (int carrier = 0; carrier < 8; carrier++) begin
      for (int pair = 0; pair < 128; pair++) begin
        logic [9:0]  word_address;
        logic [63:0] expected;
        logic [63:0] actual;
        word_address = {3'(carrier), 7'(pair)};
        expected = {model_sum[carrier][pair + 128], model_sum[carrier][pair]};
        actual = bank_word(^word_address, int'(word_address >> 1));
        if (actual !== expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: carrier %0d pair %0d bank holds %h, model %h", what, carrier, pair, actual, expected));
          end
        end
      end
    end
    checks++;
    $display("check %s: %0d words differ", what, mismatches);
  endtask

  // FRAME COUNTS SEEN AT THE PORT
  always @(negedge clk) begin
    if (rst_n && frame_done) begin
      seen_frames[frame_carrier]++;
      last_frame_cycle = cycle;
    end
  end

  always_comb begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      frames[13 * carrier +: 13] = 13'(seen_frames[carrier]);
    end
  end

  // PROTOCOL CHECKS
  // The reset is synchronous, so outputs are judged from the first edge that saw it.
  logic pk_valid_before;
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always @(negedge clk) begin
    pk_valid_before <= pk_valid;
    if (rst_n && pk_valid && pk_valid_before) begin
      fail("pk_valid high in two cycles in a row");
    end
    if (!rst_n && reset_seen) begin
      if (fp_ready !== '0) begin
        fail("fp_ready high in reset");
      end
      if (pk_valid !== 1'b0) begin
        fail("pk_valid high in reset");
      end
      if (dut.u_bank0.enable !== 1'b0 || dut.u_bank1.enable !== 1'b0) begin
        fail("bank enabled in reset");
      end
    end
    if (rst_n && clear_busy && fp_ready !== '0) begin
      fail("fp_ready high during the clear");
    end
    if (rst_n && $isunknown({fp_ready, pk_valid, frame_done, clear_busy, peak_busy, peak_done, sat})) begin
      fail("control output unknown after reset");
    end
  end

  // LANE DRIVER
  // Word orders: 0 Gray code, 1 ascending, 2 random, 3 one pair repeated, 4 two pairs of one bank,
  // 5 the lane's final-pass order (pair bitrev8(2m) for word m), 6 the shared hammer pair.
  int hammer_pair;

  task automatic make_order(input int kind, output int order [128]);
    int first;
    int second;
    first = $urandom_range(0, 127);
    second = first ^ 3;
    for (int index = 0; index < 128; index++) begin
      logic [7:0] doubled;
      logic [7:0] reversed;
      doubled = 8'(2 * index);
      reversed = {<<{doubled}};
      case (kind)
        0: order[index] = index ^ (index >> 1);
        1: order[index] = index;
        3: order[index] = first;
        4: order[index] = (index % 2) ? second : first;
        5: order[index] = int'(reversed);
        6: order[index] = hammer_pair;
        default: order[index] = index;
      endcase
    end
    if (kind == 2) begin
      for (int index = 127; index > 0; index--) begin
        int other;
        int swap;
        other = $urandom_range(0, index);
        swap = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
  endtask

  // Power kinds: 0 wide random, 1 few strong lines, 2 small values with ties, 3 near full scale, 4 zero,
  // 5 near full scale in the upper half of the bins only, 6 mirrored about bin 128, 7 the carrier's
  // directed_power (6 and 7 set in send_frame).
  function automatic logic [31:0] make_power(input int kind, input int bin, input int lines [4]);
    case (kind)
      0: return $urandom_range(0, 32'h00FF_FFFF);
      1: begin
        for (int line = 0; line < 4; line++) begin
          if (bin == lines[line]) begin
            return 32'h0010_0000 + $urandom_range(0, 32'h0001_0000);
          end
        end
        return $urandom_range(0, 255);
      end
      2: return $urandom_range(0, 3);
      3: return 32'h8000_0000 + $urandom_range(0, 32'h7FFF_FFFF);
      5: return (bin >= 128) ? 32'h8000_0000 + $urandom_range(0, 32'h7FFF_FFFF) : $urandom_range(0, 1023);
      default: return 32'd0;
    endcase
  endfunction

  task automatic send_frame(input int lane, input int carrier, input int order_kind, input int power_kind,
                            input int gap_percent);
    int order [128];
    int lines [4];
    logic [31:0] mirror [129];
    make_order(order_kind, order);
    // MIRRORED SPECTRUM
    // P[b] = P[256 - b] as in |x|^2: a wide line at bins 60 and 61 takes line 1
    // by its score, and a narrow line at bin 127 must take a rank among lines 2 to 4.
    for (int bin = 0; bin <= 128; bin++) begin
      if (bin == 60 || bin == 61) begin
        mirror[bin] = 32'h0040_0000 + $urandom_range(0, 32'h0001_0000);
      end else if (bin == 127) begin
        mirror[bin] = 32'h0010_0000 + $urandom_range(0, 32'h0001_0000);
      end else begin
        mirror[bin] = $urandom_range(0, 255);
      end
    end
    for (int line = 0; line < 4; line++) begin
      lines[line] = $urandom_range(0, 255);
    end
    if ($urandom_range(0, 3) == 0) begin
      lines[0] = 0;
      lines[1] = 127;
      lines[2] = 128;
      lines[3] = 255;
    end
    for (int index = 0; index < 128; index++) begin
      logic [63:0] power;
      power[31:0] = make_power(power_kind, order[index], lines);
      power[63:32] = make_power(power_kind, order[index] + 128, lines);
      if (power_kind == 6) begin
        power[31:0] = mirror[order[index]];
        power[63:32] = mirror[128 - order[index]];
      end
      if (power_kind == 7) begin
        power[31:0] = directed_power[carrier][order[index]];
        power[63:32] = directed_power[carrier][order[index] + 128];
      end
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent && !abort_lanes) begin
        fp_valid[lane] = 1'b0;
        @(negedge clk);
      end
      if (abort_lanes) begin
        fp_valid[lane] = 1'b0;
        return;
      end
      fp_valid[lane] = 1'b1;
      fp_carrier[lane] = 3'(carrier);
      fp_pair[lane] = 7'(order[index]);
      fp_power[lane] = power;
      fp_last[lane] = (index == 127);
      while (!(fp_ready[lane] === 1'b1) && !abort_lanes) begin
        @(negedge clk);
      end
      if (abort_lanes) begin
        fp_valid[lane] = 1'b0;
        return;
      end
      model_add(carrier, order[index], power, int'(acc_shift));
      last_accept_cycle[lane] = cycle;
      if (index == 127) begin
        expected_frames[carrier]++;
      end
      @(negedge clk);
      fp_valid[lane] = 1'b0;
    end
  endtask

  // One lane's share of a dwell: a few frames on carriers from a mask.
  task automatic lane_traffic(input int lane, input int count, input int start_delay, input bit [7:0] carriers,
                              input int order_kind, input int power_kind, input int gap_percent);
    repeat (start_delay) begin
      @(negedge clk);
    end
    for (int frame = 0; frame < count && !abort_lanes; frame++) begin
      int carrier;
      int order;
      int power;
      do begin
        carrier = $urandom_range(0, 7);
      end while (!carriers[carrier]);
      order = (order_kind < 0) ? $urandom_range(0, 4) : order_kind;
      power = (power_kind < 0) ? $urandom_range(0, 2) : power_kind;
      send_frame(lane, carrier, order, power, gap_percent);
    end
  endtask

  // LANE DRIVER PROCESSES, ONE PER LANE, STARTED BY COMMAND
  int      command_count [LANES];
  int      command_delay [LANES];
  bit [7:0] command_carriers [LANES];
  int      command_order [LANES];
  int      command_power [LANES];
  int      command_gap [LANES];
  bit      command_after_pair [LANES];
  bit      lane_go [LANES];
  bit      lane_busy [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_driver
    initial begin
      lane_go[lane] = 1'b0;
      lane_busy[lane] = 1'b0;
      forever begin
        @(negedge clk);
        if (lane_go[lane]) begin
          lane_go[lane] = 1'b0;
          lane_busy[lane] = 1'b1;
          // optionally wait until the first carrier pair of a search has been sent
          while (command_after_pair[lane] && !(pk_valid === 1'b1 && pk_carrier == 3'd2) && !abort_lanes) begin
            @(negedge clk);
          end
          lane_traffic(lane, command_count[lane], command_delay[lane], command_carriers[lane], command_order[lane],
                       command_power[lane], command_gap[lane]);
          lane_busy[lane] = 1'b0;
        end
      end
    end
  end

  task automatic start_lane(input int lane, input int count, input int delay, input bit [7:0] carriers,
                            input int order_kind, input int power_kind, input int gap_percent, input bit after_pair);
    command_count[lane] = count;
    command_delay[lane] = delay;
    command_carriers[lane] = carriers;
    command_order[lane] = order_kind;
    command_power[lane] = power_kind;
    command_gap[lane] = gap_percent;
    command_after_pair[lane] = after_pair;
    lane_go[lane] = 1'b1;
    lane_busy[lane] = 1'b1;
  endtask

  function automatic bit lanes_running_check();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_busy[lane] || lane_go[lane]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_busy[lane] || lane_go[lane]) begin
        @(negedge clk);
      end
    end
  endtask

  // RESET
  task automatic apply_reset(input int length, input bit random_memory);
    longint release_cycle;
    longint clear_cycles;
    @(negedge clk);
    rst_n = 1'b0;
    abort_lanes = 1'b1;
    fp_valid = '0;
    peak_start = 1'b0;
    dwell_start = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    if (lanes_running_check()) begin
      fail("a lane driver still runs at the end of the reset");
    end
    if (random_memory) begin
      bank_fill_random();
    end
    abort_lanes = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    model_clear();
    for (int carrier = 0; carrier < 8; carrier++) begin
      expected_frames[carrier] = 0;
      seen_frames[carrier] = 0;
    end
    // an access in the first cycle after release must wait for the clear
    fp_valid[0] = 1'b1;
    fp_carrier[0] = 3'd5;
    fp_pair[0] = 7'd9;
    fp_power[0] = 64'h0000_0001_0000_0001;
    fp_last[0] = 1'b0;
    while (clear_busy !== 1'b0) begin
      @(negedge clk);
    end
    clear_cycles = cycle - release_cycle;
    while (fp_ready[0] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    fp_valid[0] = 1'b0;
    if (clear_cycles != 512) begin
      fail($sformatf("clear took %0d cycles", clear_cycles));
    end
    check_banks("after clear");
    // the held word went in after the clear
    model_add(5, 9, 64'h0000_0001_0000_0001, int'(acc_shift));
    repeat (8) begin
      @(negedge clk);
    end
    check_banks("first word after clear");
    $display("reset of %0d cycles, clear %0d cycles", length, clear_cycles);
  endtask

  // PEAK SEARCH AND STREAM
  task automatic run_peak_search(input bit [1:0] search_mode, input int ready_percent, input bit short_flag,
                                 output longint search_cycles);
    logic [31:0] expected [8][6];
    logic [31:0] words [6];
    longint      start_cycle;
    int          received;
    bit          env;
    env = (search_mode != MODE_SQ) && (search_mode != MODE_QUAD);
    dwell_short = short_flag;
    mode = search_mode;
    @(negedge clk);
    peak_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    peak_start = 1'b0;
    mode = 2'($urandom);
    received = 0;
    while (received < PEAK_WORDS) begin
      pk_ready = ($urandom_range(0, 99) < ready_percent);
      if (pk_valid === 1'b1 && pk_ready) begin
        int carrier;
        int index;
        carrier = received / 6;
        index = received % 6;
        // a carrier's sums are final once its first word is out; later words belong to the next dwell
        if (index == 0) begin
          model_words(carrier, env, short_flag, model_sat[carrier], words);
          if (expect_line_127 && seen_frames[carrier] != 0 && words[1][31:24] != 8'd127
              && words[2][31:24] != 8'd127 && words[3][31:24] != 8'd127 && words[4][31:24] != 8'd127) begin
            fail($sformatf("carrier %0d: the line at bin 127 is not listed", carrier));
          end
          for (int slot = 0; slot < 6; slot++) begin
            expected[carrier][slot] = words[slot];
          end
          if (expected_rate_bin[carrier] >= 0) begin
            checks++;
            if (words[0][31:24] != 8'(expected_rate_bin[carrier])) begin
              fail($sformatf("carrier %0d: the model's symbol-rate bin is %0d, by hand %0d", carrier, words[0][31:24],
                             expected_rate_bin[carrier]));
            end
            if (pk_data[31:24] !== 8'(expected_rate_bin[carrier])) begin
              fail($sformatf("carrier %0d: symbol-rate bin %0d, by hand %0d", carrier, pk_data[31:24],
                             expected_rate_bin[carrier]));
            end
            $display("mode %0d carrier %0d: word 0 %h, model %h, bin by hand %0d", search_mode, carrier, pk_data,
                     words[0], expected_rate_bin[carrier]);
          end
          model_clear_carrier(carrier);
        end
        if ((index == 1 || index == 2) && expected_line_bin[carrier][index - 1] >= 0) begin
          if (pk_data[31:24] !== 8'(expected_line_bin[carrier][index - 1])) begin
            fail($sformatf("carrier %0d: line %0d at bin %0d, by hand %0d", carrier, index, pk_data[31:24],
                           expected_line_bin[carrier][index - 1]));
          end
        end
        if (pk_carrier !== 3'(carrier) || pk_index !== 3'(index)) begin
          fail($sformatf("word %0d has carrier %0d index %0d", received, pk_carrier, pk_index));
        end
        if (pk_data !== expected[carrier][index]) begin
          fail($sformatf("carrier %0d index %0d: %h, model %h", carrier, index, pk_data, expected[carrier][index]));
        end
        if (pk_last !== (received == PEAK_WORDS - 1)) begin
          fail($sformatf("pk_last wrong on word %0d", received));
        end
        received++;
      end
      if (cycle - start_cycle > 20000) begin
        fail("peak search did not finish");
        return;
      end
      @(negedge clk);
    end
    pk_ready = 1'b0;
    while (peak_done !== 1'b1) begin
      if (cycle - start_cycle > 20000) begin
        fail("no peak_done");
        return;
      end
      @(negedge clk);
    end
    search_cycles = cycle - start_cycle;
    @(negedge clk);
    if (peak_busy !== 1'b0) begin
      fail("peak_busy after peak_done");
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (sat[carrier] !== model_sat[carrier]) begin
        fail($sformatf("saturation flag of carrier %0d is %0b, model %0b", carrier, sat[carrier], model_sat[carrier]));
      end
    end
    check_banks("after peak search");
  endtask

  task automatic begin_dwell(input int shift);
    @(negedge clk);
    dwell_start = 1'b1;
    acc_shift = 5'(shift);
    for (int carrier = 0; carrier < 8; carrier++) begin
      expected_frames[carrier] = 0;
      seen_frames[carrier] = 0;
      model_sat[carrier] = 1'b0;
    end
    @(negedge clk);
    dwell_start = 1'b0;
  endtask

  task automatic end_traffic(input string what);
    repeat (16) begin
      @(negedge clk);
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      if (seen_frames[carrier] != expected_frames[carrier]) begin
        fail($sformatf("%s: carrier %0d has %0d frame_done, %0d frames sent", what, carrier, seen_frames[carrier],
                       expected_frames[carrier]));
      end
    end
    check_banks(what);
  endtask

  // One dwell: traffic from both lanes at a given offset, bank check, search.
  task automatic dwell(input string what, input int count, input int offset, input bit [7:0] carriers,
                       input int order_kind, input int power_kind, input int gap_percent, input int shift,
                       input bit [1:0] search_mode, input int ready_percent);
    longint search_cycles;
    begin_dwell(shift);
    start_lane(0, count, 0, carriers, order_kind, power_kind, gap_percent, 1'b0);
    if (LANES > 1) begin
      start_lane(LANES - 1, count, offset, carriers, order_kind, power_kind, gap_percent, 1'b0);
    end
    wait_lanes();
    end_traffic(what);
    run_peak_search(search_mode, ready_percent, 1'($urandom), search_cycles);
    $display("dwell %s: peak search %0d cycles", what, search_cycles);
  endtask

  // DIRECTED CASES
  task automatic solo_rate();
    longint first_cycle;
    longint frame_latency;
    begin_dwell(0);
    for (int kind = 5; kind >= 0; kind -= 5) begin
      @(negedge clk);
      first_cycle = cycle;
      send_frame(0, 1 + kind / 5, kind, 0, 0);
      $display("solo frame in order %0d: 128 words in %0d cycles", kind, last_accept_cycle[0] - first_cycle + 1);
      if (last_accept_cycle[0] - first_cycle + 1 > 131) begin
        fail($sformatf("solo frame in order %0d slower than one word per cycle", kind));
      end
    end
    repeat (20) begin
      @(negedge clk);
    end
    first_cycle = cycle;
    send_frame(0, 3, 0, 0, 0);
    while (frame_done !== 1'b1) begin
      @(negedge clk);
    end
    frame_latency = cycle - last_accept_cycle[0];
    $display("solo Gray-order frame: 128 words in %0d cycles, frame_done %0d cycles after the last word",
             last_accept_cycle[0] - first_cycle + 1, frame_latency);
    if (last_accept_cycle[0] - first_cycle + 1 > 131) begin
      fail("solo frame slower than one word per cycle");
    end
    if (frame_latency < 6 || frame_latency > 7) begin
      fail($sformatf("frame_done latency %0d", frame_latency));
    end
    end_traffic("solo frame");
  endtask

  // Lane words sent during a search: carrier 7 lands in this dwell, carrier 0 in the next.
  task automatic meet_search();
    longint search_cycles;
    begin_dwell(2);
    send_frame(0, 6, 0, 1, 0);
    end_traffic("before meeting search");
    start_lane(LANES - 1, 1, 3, 8'h80, 0, 1, 0, 1'b0);
    run_peak_search(MODE_SQ, 100, 1'b0, search_cycles);
    wait_lanes();
    $display("search met by a lane: %0d cycles", search_cycles);
  endtask

  task automatic late_words();
    longint search_cycles;
    start_lane(0, 1, 0, 8'h01, 2, 0, 0, 1'b1);
    run_peak_search(MODE_QUAD, 100, 1'b0, search_cycles);
    wait_lanes();
    // run_peak_search cleared the model, then the late frame was added to it
    check_banks("late frame in the next dwell");
  endtask

  // SYMBOL-RATE BIN CASES
  // One frame of chosen sums per listed carrier, searched in modes 0, 3, 1 and 2. The hand bins hold in
  // modes 0 and 3, and [31:24] is 0 in modes 1 and 2 and for a carrier without frames.
  task automatic rate_cases(input string what, input bit [7:0] framed, input int hand_bins [8],
                            input int hand_lines [8][2]);
    logic [1:0] modes [4];
    longint     search_cycles;
    modes = '{MODE_ENV, 2'd3, MODE_SQ, MODE_QUAD};
    foreach (modes[m]) begin
      begin_dwell(0);
      for (int carrier = 0; carrier < 8; carrier++) begin
        if (framed[carrier]) begin
          send_frame(0, carrier, 1, 7, 0);
        end
      end
      end_traffic(what);
      for (int carrier = 0; carrier < 8; carrier++) begin
        expected_rate_bin[carrier] = (framed[carrier] && modes[m] != MODE_SQ && modes[m] != MODE_QUAD)
                                     ? hand_bins[carrier] : 0;
        for (int line = 0; line < 2; line++) begin
          expected_line_bin[carrier][line] = (modes[m] != MODE_SQ && modes[m] != MODE_QUAD)
                                             ? (framed[carrier] ? hand_lines[carrier][line] : 0) : -1;
        end
      end
      run_peak_search(modes[m], 100, 1'b0, search_cycles);
      for (int carrier = 0; carrier < 8; carrier++) begin
        expected_rate_bin[carrier] = -1;
        expected_line_bin[carrier] = '{-1, -1};
      end
      $display("rate cases %s, mode %0d: peak search %0d cycles", what, modes[m], search_cycles);
    end
  endtask

  task automatic rate_lines();
    int hand_bins [8];
    int hand_lines [8][2];
    int scale;
    for (int carrier = 0; carrier < 8; carrier++) begin
      for (int bin = 0; bin < 256; bin++) begin
        directed_power[carrier][bin] = 32'd0;
      end
    end

    // Hand values below take one frame at ACC_SHIFT 0, so P is the power.
    // A lone spike h on zero has S = R = h. Line 2 is the rate line where
    // its bin is above line 1's and 2 R2 >= R1.

    // Carrier 0: line 1 of negative rank, line 2 positive. Line 1 at 43,
    // S = 50 + 40 = 90, R = 90 - 49 - 45 = -4. Line 2 at 45, S = 45 + 40 =
    // 85, R = 85 - 50 - 0 = 35. Bin 41 ranks 59 - 0 - 50 = 9 (line 3).
    // 2 x 35 = 70 >= -4 gives line 2.
    directed_power[0][41] = 49;
    directed_power[0][42] = 10;
    directed_power[0][43] = 50;
    directed_power[0][44] = 40;
    directed_power[0][45] = 45;
    hand_bins[0] = 45;
    hand_lines[0] = '{43, 45};

    // Carrier 1: 2 R2 = R1 exactly. Spikes 200 at 30 (line 1, R1 = 200)
    // and 100 at 80 (line 2, R2 = 100), 2 x 100 = 200 gives line 2 at the
    // higher bin. Ranks compared alone would give line 1.
    directed_power[1][30] = 200;
    directed_power[1][80] = 100;
    hand_bins[1] = 80;
    hand_lines[1] = '{30, 80};

    // Carrier 2: 2 R2 = R1 - 1. Spikes 201 at 80 (line 1, R1 = 201) and
    // 100 at 30 (line 2, R2 = 100), 200 < 201 gives line 1.
    directed_power[2][80] = 201;
    directed_power[2][30] = 100;
    hand_bins[2] = 80;
    hand_lines[2] = '{80, 30};

    // Carrier 3: line 2 missing. Line 1 alone at 120, S = 150 + 10 = 160,
    // R = 160 - 100 - 100 = -40. The plateau below and the ramp above it
    // hold no other candidate in MODE_ENV.
    for (int bin = 0; bin < 256; bin++) begin
      directed_power[3][bin] = (bin <= 118) ? 100 : (bin >= 122 && bin <= 200) ? 100 + bin - 122 : 0;
    end
    directed_power[3][119] = 10;
    directed_power[3][120] = 150;
    directed_power[3][121] = 10;
    hand_bins[3] = 120;
    hand_lines[3] = '{120, 0};

    // Carrier 4: a frame of zero power, no candidate
    hand_bins[4] = 0;
    hand_lines[4] = '{0, 0};

    // Carrier 5: no frame
    hand_bins[5] = 0;
    hand_lines[5] = '{0, 0};

    // Carrier 6: both ranks negative. Plateau 100 with 84, 110, 84 at 59
    // to 61. Bin 60 has S = 110 + 84 = 194, R = 194 - 100 - 100 = -6. Bin
    // 62, the plateau's first bin above the dip, has S = 100 + 100 = 200,
    // R = 200 - 110 - 100 = -10. Line 1 is 62 (R1 = -10), line 2 is 60
    // (R2 = -6), and 2 x -6 = -12 < -10 gives line 1. Ranks compared alone,
    // or scores in place of ranks, would give line 2.
    for (int bin = 0; bin < 256; bin++) begin
      directed_power[6][bin] = 100;
    end
    directed_power[6][59] = 84;
    directed_power[6][60] = 110;
    directed_power[6][61] = 84;
    hand_bins[6] = 62;
    hand_lines[6] = '{62, 60};

    // Carrier 7: line 2 at bin 127 with 2 R2 = R1. Line 1 is a spike 400 at
    // 60 (R1 = 400). Bin 127 has S = 200 + 20 = 220 and R = 220 - 2 x 10 =
    // 200, so 2 x 200 = 400 gives bin 127. With P[129] in place of P[125]
    // it would rank 220 - 10 - 190 = 20 and give line 1.
    directed_power[7][60] = 400;
    directed_power[7][125] = 10;
    directed_power[7][126] = 20;
    directed_power[7][127] = 200;
    directed_power[7][128] = 20;
    directed_power[7][129] = 190;
    hand_bins[7] = 127;
    hand_lines[7] = '{60, 127};

    rate_cases("small sums", 8'hDF, hand_bins, hand_lines);

    // LARGE SUMS
    for (int carrier = 0; carrier < 8; carrier++) begin
      for (int bin = 0; bin < 256; bin++) begin
        directed_power[carrier][bin] = 32'd0;
      end
      hand_bins[carrier] = 0;
      hand_lines[carrier] = '{0, 0};
    end

    // Carrier 0: small carrier 0 times 85899345, so that 50 times it is
    // just below 2^32 and the scores need 33 bits. R1 = -4 x 85899345 and
    // R2 = 35 x 85899345 give line 2.
    scale = 85899345;
    directed_power[0][41] = 32'(49 * longint'(scale));
    directed_power[0][42] = 32'(10 * longint'(scale));
    directed_power[0][43] = 32'(50 * longint'(scale));
    directed_power[0][44] = 32'(40 * longint'(scale));
    directed_power[0][45] = 32'(45 * longint'(scale));
    hand_bins[0] = 45;
    hand_lines[0] = '{43, 45};

    // Carrier 1: a lone line 1 at 124 between sums near 2^32, S = 2 + 1 =
    // 3, R = 3 - (2^32 - 1) - (2^32 - 3) = -(2^33 - 7). Bin 127 is below
    // bin 128 and no candidate.
    for (int bin = 0; bin < 256; bin++) begin
      directed_power[1][bin] = (bin <= 122) ? 32'hFFFF_FFFF : 32'd0;
    end
    directed_power[1][126] = 32'hFFFF_FFFD;
    directed_power[1][127] = 32'hFFFF_FFFE;
    directed_power[1][128] = 32'hFFFF_FFFF;
    directed_power[1][123] = 1;
    directed_power[1][124] = 2;
    directed_power[1][125] = 1;
    hand_bins[1] = 124;
    hand_lines[1] = '{124, 0};

    // Carrier 2: 2 R2 = R1 in 33 bits. Line 1 at 40 with P = 2^32 - 1 and
    // 2^32 - 3 at 41, S = R1 = 2^33 - 4. Line 2 a spike 2^32 - 2 at 90,
    // 2 R2 = 2^33 - 4 gives line 2. Twice the offset rank R2 + 2^33 needs
    // 35 bits.
    directed_power[2][40] = 32'hFFFF_FFFF;
    directed_power[2][41] = 32'hFFFF_FFFD;
    directed_power[2][90] = 32'hFFFF_FFFE;
    hand_bins[2] = 90;
    hand_lines[2] = '{40, 90};

    // Carrier 3: as carrier 2 with 2^32 - 2 at 41, R1 = 2^33 - 3 = 2 R2 + 1
    // gives line 1.
    directed_power[3][40] = 32'hFFFF_FFFF;
    directed_power[3][41] = 32'hFFFF_FFFE;
    directed_power[3][90] = 32'hFFFF_FFFE;
    hand_bins[3] = 40;
    hand_lines[3] = '{40, 90};

    // Carrier 4: small carrier 6 times 39045157, so that 110 times it is
    // just below 2^32. R1 = -10 x 39045157 = -390451570 and R2 = -6 x
    // 39045157 = -234270942, 2 R2 = -468541884 < R1 gives line 1 at 62.
    scale = 39045157;
    for (int bin = 0; bin < 256; bin++) begin
      directed_power[4][bin] = 32'(100 * longint'(scale));
    end
    directed_power[4][59] = 32'(84 * longint'(scale));
    directed_power[4][60] = 32'(110 * longint'(scale));
    directed_power[4][61] = 32'(84 * longint'(scale));
    hand_bins[4] = 62;
    hand_lines[4] = '{62, 60};

    rate_cases("large sums", 8'h1F, hand_bins, hand_lines);

    // BIN ORDER
    // Line 2 is the rate line only above line 1. Two candidates are never
    // one bin apart, since a candidate is above its lower neighbour and not
    // below its upper one, so the nearest line 2 above line 1 is two bins up.
    for (int carrier = 0; carrier < 8; carrier++) begin
      for (int bin = 0; bin < 256; bin++) begin
        directed_power[carrier][bin] = 32'd0;
      end
      hand_bins[carrier] = 0;
      hand_lines[carrier] = '{0, 0};
    end

    // Carrier 0: line 2 below line 1 with 2 R2 > R1. Spikes 200 at 90
    // (line 1, R1 = 200) and 120 at 30 (line 2, R2 = 120). 2 x 120 = 240
    // >= 200, but bin 30 is below bin 90, so line 1 at 90.
    directed_power[0][90] = 200;
    directed_power[0][30] = 120;
    hand_bins[0] = 90;
    hand_lines[0] = '{90, 30};

    // Carrier 1: line 2 below line 1 with R2 > R1, small carrier 0 turned
    // about bin 43 (45, 40, 50, 10, 49 at 41 to 45). Bin 43 has S = 50 + 40
    // = 90, R = 90 - 45 - 49 = -4 (line 1). Bin 41 has S = 45 + 40 = 85, R
    // = 85 - 0 - 50 = 35 (line 2). Bin 45 has S = 49 + 10 = 59, R = 59 - 50
    // - 0 = 9. R2 = 35 > R1 = -4, but bin 41 is below, so line 1 at 43.
    directed_power[1][41] = 45;
    directed_power[1][42] = 40;
    directed_power[1][43] = 50;
    directed_power[1][44] = 10;
    directed_power[1][45] = 49;
    hand_bins[1] = 43;
    hand_lines[1] = '{43, 41};

    // Carrier 2: line 2 two bins above line 1 with 2 R2 = R1. 50, 30, 40 at
    // 50 to 52. Bin 50 has S = 50 + 30 = 80, R = 80 - 0 - 40 = 40 (line 1).
    // Bin 52 has S = 40 + 30 = 70, R = 70 - 50 - 0 = 20 (line 2). 2 x 20 =
    // 40 = R1 and bin 52 is above, so line 2 at 52.
    directed_power[2][50] = 50;
    directed_power[2][51] = 30;
    directed_power[2][52] = 40;
    hand_bins[2] = 52;
    hand_lines[2] = '{50, 52};

    // Carrier 3: small carrier 1 turned over, 2 R2 = R1 below line 1.
    // Spikes 200 at 80 (line 1, R1 = 200) and 100 at 30 (line 2, R2 =
    // 100). 2 x 100 = 200, but bin 30 is below, so line 1 at 80.
    directed_power[3][80] = 200;
    directed_power[3][30] = 100;
    hand_bins[3] = 80;
    hand_lines[3] = '{80, 30};

    // Carrier 4: both ranks negative with line 2 above line 1, since small
    // carrier 6 has its line 2 below. 110 at bins 0 to 18, 84 at 19, 100
    // from 20 on, and 84, 110, 84 at 59 to 61. Bin 20 has S = 100 + 100 =
    // 200, R = 200 - 110 - 100 = -10. Bin 60 has S = 110 + 84 = 194, R =
    // 194 - 100 - 100 = -6. Bin 62 has S = 200, R = 200 - 110 - 100 = -10.
    // Line 1 is 20 (the lower of the equal scores 200), line 2 is 60, and
    // 2 x -6 = -12 < -10 gives line 1 at 20. Ranks compared alone would
    // give line 2.
    for (int bin = 0; bin < 256; bin++) begin
      directed_power[4][bin] = (bin <= 18) ? 110 : 100;
    end
    directed_power[4][19] = 84;
    directed_power[4][59] = 84;
    directed_power[4][60] = 110;
    directed_power[4][61] = 84;
    hand_bins[4] = 20;
    hand_lines[4] = '{20, 60};

    rate_cases("bin order", 8'h1F, hand_bins, hand_lines);
  endtask

  // MAIN SEQUENCE
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    checks = 0;
    expect_line_127 = 1'b0;
    for (int carrier = 0; carrier < 8; carrier++) begin
      expected_rate_bin[carrier] = -1;
      expected_line_bin[carrier] = '{-1, -1};
    end
    rst_n = 1'b0;
    fp_valid = '0;
    fp_carrier = '0;
    fp_pair = '0;
    fp_power = '0;
    fp_last = '0;
    acc_shift = 5'd0;
    mode = MODE_ENV;
    dwell_start = 1'b0;
    dwell_short = 1'b0;
    peak_start = 1'b0;
    pk_ready = 1'b0;
    abort_lanes = 1'b0;
    for (int carrier = 0; carrier < 8; carrier++) begin
      seen_frames[carrier] = 0;
      expected_frames[carrier] = 0;
    end
    model_clear();

    // reset from unknown banks, then from random contents
    apply_reset(4, 1'b0);
    apply_reset(4, 1'b1);

    // chosen sums on cleared banks, where carrier 5 holds the word sent during the clear but no frame
    rate_lines();

    solo_rate();

    dwell("offset 0, Gray order", 3, 0, 8'hFF, 0, -1, 0, 0, MODE_ENV, 100);
    dwell("offset 80, Gray order", 3, 80, 8'hFF, 0, -1, 10, 2, MODE_SQ, 60);
    dwell("offset 0, one word hammered", 2, 0, 8'h11, 3, 0, 0, 1, MODE_QUAD, 100);
    hammer_pair = $urandom_range(0, 127);
    dwell("one lane hammers one word", 1, 1000, 8'h40, 6, 0, 0, 0, MODE_SQ, 100);
    dwell("both lanes hammer one word at offset 0", 1, 0, 8'h40, 6, 0, 0, 0, MODE_SQ, 100);
    dwell("both lanes hammer one word at offset 1", 1, 1, 8'h40, 6, 0, 0, 0, MODE_ENV, 100);
    dwell("lane order, offset 0", 2, 0, 8'hFF, 5, 0, 0, 0, MODE_QUAD, 100);
    dwell("lane order, offset 80", 3, 80, 8'hFF, 5, 1, 0, 0, MODE_ENV, 100);
    dwell("offset 1, two words of one bank", 2, 1, 8'h22, 4, 0, 0, 0, MODE_ENV, 30);
    dwell("random orders and gaps", 4, $urandom_range(0, 200), 8'($urandom), -1, -1, 30, 3, 2'($urandom_range(0, 3)), 80);
    dwell("ties", 3, 80, 8'h0F, 2, 2, 0, 0, MODE_SQ, 100);
    dwell("ties in |x|^2", 3, 0, 8'hF0, 1, 2, 0, 0, MODE_ENV, 100);
    dwell("saturation", 2, 0, 8'h04, 0, 3, 0, 0, MODE_SQ, 100);
    dwell("saturation after shift", 2, 40, 8'h08, 3, 3, 20, 1, MODE_ENV, 100);
    dwell("saturation in the upper bins", 2, 0, 8'h20, 5, 5, 0, 0, MODE_SQ, 100);
    dwell("no frames", 0, 0, 8'h01, 0, 0, 0, 0, MODE_QUAD, 100);
    expect_line_127 = 1'b1;
    dwell("mirrored about bin 128, line at bin 127", 3, 0, 8'hFF, 0, 6, 0, 0, MODE_ENV, 100);
    expect_line_127 = 1'b0;

    meet_search();
    late_words();

    // reset in mid-traffic, then traffic again
    begin_dwell(0);
    start_lane(0, 3, 0, 8'hFF, -1, 0, 10, 1'b0);
    if (LANES > 1) begin
      start_lane(LANES - 1, 3, 5, 8'hFF, -1, 0, 10, 1'b0);
    end
    repeat ($urandom_range(20, 300)) begin
      @(negedge clk);
    end
    apply_reset(4, 1'b0);
    wait_lanes();
    dwell("after mid-traffic reset", 2, 80, 8'hFF, 0, 0, 0, 0, MODE_SQ, 100);

    for (int round = 0; round < 3; round++) begin
      dwell("random", $urandom_range(1, 4), $urandom_range(0, 300), 8'($urandom), -1, -1, $urandom_range(0, 40),
            $urandom_range(0, 4), 2'($urandom_range(0, 3)), $urandom_range(30, 100));
    end

    if (errors == 0 && checks > 0) begin
      $display("%0d bank checks, %0d cycles", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HALF_PERIOD * 2 * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
