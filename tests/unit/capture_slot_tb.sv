// Unit bench of one capture: word pairs, the end of a frame, silence release and drop.
`timescale 1ns/1ps

module capture_slot_tb;

  localparam real HALF_PERIOD = 3.846;

  // DUT SIGNALS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        nl_valid = 1'b0;
  logic [2:0]  nl_tag = '0;
  logic [15:0] nl_i = '0;
  logic [15:0] nl_q = '0;
  logic [15:0] silence = 16'd100;
  logic        assign_slot = 1'b0;
  logic [2:0]  assign_carrier = '0;
  logic [1:0]  assign_target = '0;
  logic        drop = 1'b0;
  logic        is_capturing;
  logic [2:0]  carrier;
  logic [1:0]  target;
  logic        pair_done;
  logic [5:0]  pair_index;
  logic [95:0] pair_points;
  logic        frame_done;
  logic        silence_release;

  capture_slot dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .nl_valid(nl_valid),
    .nl_tag(nl_tag),
    .nl_i(nl_i),
    .nl_q(nl_q),
    .silence(silence),
    .assign_slot(assign_slot),
    .assign_carrier(assign_carrier),
    .assign_target(assign_target),
    .drop(drop),
    .is_capturing(is_capturing),
    .carrier(carrier),
    .target(target),
    .pair_done(pair_done),
    .pair_index(pair_index),
    .pair_points(pair_points),
    .frame_done(frame_done),
    .silence_release(silence_release)
  );

  initial begin
    forever #HALF_PERIOD clk = ~clk;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $realtime, text);
  endtask

  // REFERENCE
  // A capture starts with the carrier's next sample after its assignment and
  // ends by exactly one cause: its 256th sample, SILENCE cycles without a
  // sample, or a drop (DWELL start or stop). A sample wins over the silence
  // limit in its cycle. A dropped capture is not a silence release, since a
  // release lowers the carrier's committed count and a drop does not.
  bit          model_capturing;
  logic [2:0]  model_carrier;
  logic [1:0]  model_target;
  int          model_points;
  int          model_silent;
  logic [31:0] model_pair [3];
  logic [95:0] held_points;
  bit          held_valid;

  int cycle = 0;
  int captures = 0;
  int frames = 0;
  int releases = 0;
  int drops = 0;
  int drops_at_limit = 0;
  int pairs = 0;

  task automatic check_cycle();
    bit hit;
    bit pair_expected;
    bit frame_expected;
    bit release_expected;
    bit limit;
    hit = model_capturing && nl_valid && (nl_tag == model_carrier);
    pair_expected = hit && (model_points % 4 == 3);
    frame_expected = pair_expected && (model_points == 255);
    limit = model_capturing && !hit && (model_silent >= int'(silence));
    release_expected = limit && !drop;

    if (is_capturing !== model_capturing) begin
      fail($sformatf("cycle %0d: is_capturing %b, expected %b", cycle, is_capturing, model_capturing));
    end
    if (model_capturing && (carrier !== model_carrier || target !== model_target)) begin
      fail($sformatf("cycle %0d: carrier %0d slot %0d, expected %0d and %0d", cycle, carrier, target,
                     model_carrier, model_target));
    end
    if (pair_done !== pair_expected) begin
      fail($sformatf("cycle %0d: pair_done %b, expected %b (point %0d)", cycle, pair_done, pair_expected, model_points));
    end
    if (pair_expected && pair_index !== 6'(model_points / 4)) begin
      fail($sformatf("cycle %0d: pair_index %0d, expected %0d", cycle, pair_index, model_points / 4));
    end
    if (frame_done !== frame_expected) begin
      fail($sformatf("cycle %0d: frame_done %b, expected %b", cycle, frame_done, frame_expected));
    end
    if (silence_release !== release_expected) begin
      fail($sformatf("cycle %0d: silence_release %b, expected %b (capturing %b, sample %b, %0d silent cycles, SILENCE %0d, drop %b)",
                     cycle, silence_release, release_expected, model_capturing, hit, model_silent, silence, drop));
    end
    if (held_valid && pair_points !== held_points) begin
      fail($sformatf("cycle %0d: pair_points %h, expected %h", cycle, pair_points, held_points));
    end

    // next state
    held_valid = 1'b0;
    if (limit && drop) begin
      drops_at_limit++;
    end
    if (assign_slot) begin
      model_capturing = 1'b1;
      model_carrier = assign_carrier;
      model_target = assign_target;
      model_points = 0;
      model_silent = 0;
      captures++;
    end else if (model_capturing && (drop || release_expected || frame_expected)) begin
      model_capturing = 1'b0;
      frames += int'(frame_expected);
      releases += int'(release_expected);
      drops += int'(drop);
    end else if (hit) begin
      if (model_points % 4 != 3) begin
        model_pair[model_points % 4] = {nl_q, nl_i};
      end
      model_points++;
      model_silent = 0;
    end else if (model_capturing) begin
      model_silent++;
    end
    // the first three points stand for the cycle after the pair
    if (pair_expected) begin
      held_points = {model_pair[2], model_pair[1], model_pair[0]};
      held_valid = 1'b1;
      pairs++;
    end
  endtask

  // STIMULUS
  // Inputs change 1 ns after the rising edge and are checked 4 ns later.
  int unsigned seed;
  int          valid_percent;
  int          match_percent;
  int          drop_permille;
  int          silence_low;
  int          silence_high;
  int          idle_cycles;

  task automatic next_cycle();
    #4;
    check_cycle();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic random_inputs();
    nl_valid = ($urandom_range(0, 99) < valid_percent);
    nl_tag = ($urandom_range(0, 99) < match_percent) ? model_carrier : 3'($urandom_range(0, 7));
    nl_i = 16'($urandom);
    nl_q = 16'($urandom);
    assign_slot = 1'b0;
    drop = 1'b0;
    if (!model_capturing) begin
      if (idle_cycles == 0) begin
        assign_slot = 1'b1;
        assign_carrier = 3'($urandom_range(0, 7));
        assign_target = 2'($urandom_range(0, 3));
        idle_cycles = $urandom_range(0, 12);
      end else begin
        idle_cycles--;
        if (idle_cycles == 0) begin
          silence = 16'($urandom_range(silence_low, silence_high));
        end
      end
    end else begin
      drop = ($urandom_range(0, 999) < drop_permille);
    end
  endtask

  task automatic random_phase(input int cycles);
    repeat (cycles) begin
      random_inputs();
      next_cycle();
    end
  endtask

  // A capture with no sample, dropped in the cycle in which it reaches SILENCE.
  task automatic drop_at_limit(input int limit);
    while (model_capturing) begin
      drop = 1'b1;
      assign_slot = 1'b0;
      nl_valid = 1'b0;
      next_cycle();
    end
    drop = 1'b0;
    silence = 16'(limit);
    assign_slot = 1'b1;
    assign_carrier = 3'($urandom_range(0, 7));
    assign_target = 2'($urandom_range(0, 3));
    next_cycle();
    assign_slot = 1'b0;
    repeat (limit) begin
      nl_valid = 1'b1;
      nl_tag = model_carrier + 3'd1;
      next_cycle();
    end
    drop = 1'b1;
    next_cycle();
    drop = 1'b0;
    if (model_capturing) begin
      fail($sformatf("capture of SILENCE %0d still running after its drop", limit));
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    assign_slot = 1'b0;
    drop = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    model_capturing = 1'b0;
    held_valid = 1'b0;
    idle_cycles = 3;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_carrier = '0;
    core_reset();

    // whole frames, seldom dropped
    valid_percent = 90;
    match_percent = 60;
    drop_permille = 1;
    silence_low = 40;
    silence_high = 200;
    silence = 16'd100;
    random_phase(12000);

    // sparse samples against a short SILENCE, often dropped
    valid_percent = 30;
    match_percent = 30;
    drop_permille = 100;
    silence_low = 0;
    silence_high = 6;
    random_phase(12000);

    for (int limit = 0; limit < 8; limit++) begin
      drop_at_limit(limit);
    end

    // a reset in mid-capture, then frames again
    valid_percent = 90;
    match_percent = 60;
    drop_permille = 1;
    silence_low = 40;
    silence_high = 200;
    random_phase(300);
    core_reset();
    random_phase(3000);

    if (frames < 10 || releases < 100 || drops_at_limit < 20) begin
      fail($sformatf("too few cases: %0d frames, %0d silence releases, %0d drops at the limit",
                     frames, releases, drops_at_limit));
    end
    $display("capture_slot: seed %0d, %0d captures, %0d frames, %0d pairs, %0d silence releases, %0d drops (%0d at the silence limit)",
             seed, captures, frames, pairs, releases, drops, drops_at_limit);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
