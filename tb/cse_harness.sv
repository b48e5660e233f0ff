// Clocks, resets, stream drivers, bus master, record monitor and the runs of the census engine testbench.
`timescale 1ns/1ps

module cse_harness (
  output logic        clk,
  output logic        rst_n,
  output logic        hclk,
  output logic        hresetn,
  output logic        ch_valid [4],
  output logic [2:0]  ch_tag [4],
  output logic [11:0] ch_i [4],
  output logic [11:0] ch_q [4],
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,
  output logic        scan_en,
  output logic        test_mode,
  output logic [19:0] scan_in,
  input  logic [19:0] scan_out
);
  import uvira_pkg::*;
  import uvira_tb_pkg::*;
  import carrier_gen_pkg::*;
  import cse_model_pkg::*;

  // CLOCKS
  real  clk_period_ns;
  real  hclk_period_ns;
  real  hclk_phase_ns;

  // RUN STATE
  string        test_name;
  int           seed;
  int           errors;
  longint       watchdog_ns;
  longint       clk_cycle;
  random_source random;

  // STREAMS
  stream_driver u_stream0 (.clk(clk), .valid(ch_valid[0]), .tag(ch_tag[0]), .sample_i(ch_i[0]), .sample_q(ch_q[0]));
  stream_driver u_stream1 (.clk(clk), .valid(ch_valid[1]), .tag(ch_tag[1]), .sample_i(ch_i[1]), .sample_q(ch_q[1]));
  stream_driver u_stream2 (.clk(clk), .valid(ch_valid[2]), .tag(ch_tag[2]), .sample_i(ch_i[2]), .sample_q(ch_q[2]));
  stream_driver u_stream3 (.clk(clk), .valid(ch_valid[3]), .tag(ch_tag[3]), .sample_i(ch_i[3]), .sample_q(ch_q[3]));

  // BUS AND RECORDS

  ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  record_monitor u_records (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready)
  );

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // WATCHDOG
  initial begin
    #1;
    while ($time < watchdog_ns) begin
      #1000;
    end
    $display("ERROR watchdog: run %s still going at %0t ns", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

  // CHECKS
  task automatic check(input logic condition, input string text);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR t=%0t %s: %s", $time, test_name, text);
    end
  endtask

  task automatic finish_run();
    int total = errors + u_ahb.errors + u_records.errors;

    $display("run %s seed %0d: %0d bench errors, %0d bus faults, %0d record faults",
             test_name, seed, errors, u_ahb.errors, u_records.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WAITING
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // RESETS
  // The reset ports are asynchronous. Each assertion and release lands at a
  // random point of its clock's cycle, clear of the edges.
  task automatic assert_core_reset();
    #(clk_period_ns * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    rst_n = 1'b1;
  endtask

  task automatic assert_ahb_reset();
    #(hclk_period_ns * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    hresetn = 1'b0;
  endtask

  task automatic release_ahb_reset();
    @(posedge hclk);
    #(hclk_period_ns * (0.1 + 0.8 * real'(random.below(1000)) / 1000.0));
    hresetn = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    assert_core_reset();
    wait_clk(cycles);
    release_core_reset();
  endtask

  task automatic ahb_reset(input int cycles);
    assert_ahb_reset();
    wait_hclk(cycles);
    release_ahb_reset();
  endtask

  // CARRIERS
  // A carrier in burst play repeats one 256-sample frame with a silent gap
  // longer than SILENCE after it, so every frame that capture completes is
  // that burst, whichever sample the capture began on (a capture that
  // begins inside a burst is released in the gap). The model then knows
  // each frame exactly. Any 256 consecutive samples of the carrier hold the
  // burst once, so the power estimate sees the same sum wherever it starts.
  localparam int PLAY_OFF = 0;
  localparam int PLAY_RUN = 1;
  localparam int PLAY_BURST = 2;
  localparam int RUN_SAMPLES = 4096;           // samples a running carrier repeats

  carrier_config_t carrier_config [4][8];
  int              carrier_play [4][8];
  int              burst_i [4][8][BINS];
  int              burst_q [4][8][BINS];
  int              burst_gap;                  // silent sample slots after each burst

  task automatic load_carrier(input int slice, input int carrier, input carrier_config_t config_in,
                              input int play, input int stop_after);
    carrier_generator generator;
    logic [11:0] values_i[$];
    logic [11:0] values_q[$];
    int sample_i;
    int sample_q;
    int length;

    carrier_config[slice][carrier] = config_in;
    carrier_play[slice][carrier] = play;
    if (config_in.kind == KIND_ABSENT) begin
      carrier_play[slice][carrier] = PLAY_OFF;
    end

    generator = new(config_in);
    length = (play == PLAY_RUN) ? RUN_SAMPLES : BINS;
    for (int n = 0; n < length; n++) begin
      generator.next(sample_i, sample_q);
      values_i.push_back(12'(sample_i));
      values_q.push_back(12'(sample_q));
      if (n < BINS) begin
        burst_i[slice][carrier][n] = sample_i;
        burst_q[slice][carrier][n] = sample_q;
      end
    end

    case (slice)
      0: u_stream0.load(carrier, values_i, values_q);
      1: u_stream1.load(carrier, values_i, values_q);
      2: u_stream2.load(carrier, values_i, values_q);
      default: u_stream3.load(carrier, values_i, values_q);
    endcase

    start_carrier(slice, carrier, stop_after);
  endtask

  task automatic start_carrier(input int slice, input int carrier, input int stop_after);
    int play = carrier_play[slice][carrier];
    int start = random.below(BINS);

    case (slice)
      0: begin
        if (play == PLAY_RUN) u_stream0.play_run(carrier, stop_after);
        else if (play == PLAY_BURST) u_stream0.play_burst(carrier, burst_gap, start);
        else u_stream0.play_off(carrier);
      end
      1: begin
        if (play == PLAY_RUN) u_stream1.play_run(carrier, stop_after);
        else if (play == PLAY_BURST) u_stream1.play_burst(carrier, burst_gap, start);
        else u_stream1.play_off(carrier);
      end
      2: begin
        if (play == PLAY_RUN) u_stream2.play_run(carrier, stop_after);
        else if (play == PLAY_BURST) u_stream2.play_burst(carrier, burst_gap, start);
        else u_stream2.play_off(carrier);
      end
      default: begin
        if (play == PLAY_RUN) u_stream3.play_run(carrier, stop_after);
        else if (play == PLAY_BURST) u_stream3.play_burst(carrier, burst_gap, start);
        else u_stream3.play_off(carrier);
      end
    endcase
  endtask

  task automatic stop_carrier(input int slice, input int carrier);
    case (slice)
      0: u_stream0.play_off(carrier);
      1: u_stream1.play_off(carrier);
      2: u_stream2.play_off(carrier);
      default: u_stream3.play_off(carrier);
    endcase
  endtask

  function automatic int burst_position(input int slice, input int carrier);
    case (slice)
      0: return u_stream0.burst_position(carrier);
      1: return u_stream1.burst_position(carrier);
      2: return u_stream2.burst_position(carrier);
      default: return u_stream3.burst_position(carrier);
    endcase
  endfunction

  // RUN START
  initial begin
    errors = 0;
    clk_cycle = 0;
    watchdog_ns = 2_000_000;
    test_name = "classify";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    hclk_phase_ns = 0.37 + 19.2 * real'(random.below(1000)) / 1000.0;
    burst_gap = 16;

    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    clk_period_ns = 7.692;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    hclk_period_ns = 20.0;

    $display("run %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.3f ns",
             test_name, seed, clk_period_ns, hclk_period_ns, hclk_phase_ns);

    // CLOCK GENERATION
    // The run passes the core period last on the command line. hclk starts
    // at a phase taken from the seed, so the two clocks share no edge
    // pattern from one run to the next.
    clk = 1'b0;
    hclk = 1'b0;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #(hclk_period_ns / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // REGISTER ACCESS
  localparam int CORE_RESET_MIN = 4;           // clk cycles, interface document
  localparam int AHB_RESET_MIN = 2;            // hclk cycles, interface document
  localparam int READY_BOUND = 16;             // hclk cycles from core reset release to OKAY

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string text);
    logic [31:0] value;

    u_ahb.read(addr, value);
    check(value === expected, $sformatf("%s: 0x%04h reads %08h, expected %08h", text, addr, value, expected));
  endtask

  // Polls ID until the core side answers OKAY. Returns the hclk cycles taken.
  task automatic wait_core_ready(input int bound, output int cycles);
    ahb_response_t response;
    longint first = u_ahb.hclk_cycle;

    cycles = 0;
    forever begin
      u_ahb.transfer(ADDR_ID, 1'b0, HSIZE_WORD, 32'h0, response);
      cycles = int'(u_ahb.hclk_cycle - first);
      if (!response.error && !response.aborted) begin
        check(response.rdata == ID_VALUE, $sformatf("ID reads %08h", response.rdata));
        break;
      end
      if (cycles > bound) begin
        check(1'b0, $sformatf("core not ready %0d hclk cycles after its reset", cycles));
        break;
      end
    end
  endtask

  // Both resets from time zero, released in a random order.
  task automatic power_up();
    int cycles;

    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_clk(8 + random.below(8));
    if (random.below(2) == 0) begin
      release_core_reset();
      release_ahb_reset();
    end else begin
      release_ahb_reset();
      release_core_reset();
    end
    wait_core_ready(400, cycles);
  endtask

  // RESET VALUES
  typedef struct {
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] mask;                         // bits that read back what was written
  } register_t;

  register_t registers[$];

  function automatic register_t make_register(input logic [15:0] addr, input logic [31:0] value,
                                              input logic [31:0] mask);
    register_t entry;
    entry.addr = addr;
    entry.value = value;
    entry.mask = mask;
    return entry;
  endfunction

  function automatic void build_register_table();
    registers = {};
    registers.push_back(make_register(ADDR_ID, ID_VALUE, 32'h0));
    registers.push_back(make_register(ADDR_CTRL, 32'h0000_00F0, 32'h0000_00F0));
    registers.push_back(make_register(ADDR_STATUS, 32'h0, 32'h0));
    registers.push_back(make_register(ADDR_DWELL_FRAMES, 32'h0000_0040, 32'h0000_1FFF));
    registers.push_back(make_register(ADDR_DWELL_CYCLES, 32'h0100_0000, 32'hFFFF_FFFF));
    registers.push_back(make_register(ADDR_SILENCE, 32'h0000_0400, 32'h0000_FFFF));
    registers.push_back(make_register(ADDR_LANE_OFFSET, 32'h0000_0226, 32'h0000_07FF));
    registers.push_back(make_register(ADDR_ACC_SHIFT, 32'h0, 32'h001F_1F1F));
    for (int k = 0; k < 8; k++) begin
      registers.push_back(make_register(ADDR_THRESH + 16'(4 * k), 32'h0, 32'hFFFF_FFFF));
    end
    for (int r = 0; r < 2; r++) begin
      registers.push_back(make_register(ADDR_REF0_CTRL + 16'(16 * r), 32'h0, 32'h0FFF_011F));
      registers.push_back(make_register(ADDR_REF0_GAIN + 16'(16 * r), 32'h0, 32'hFFFF_FFFF));
      registers.push_back(make_register(ADDR_REF0_FREQ + 16'(16 * r), 32'h0, 32'h0));
      registers.push_back(make_register(ADDR_REF0_STATUS + 16'(16 * r), 32'h0, 32'h0));
    end
    registers.push_back(make_register(ADDR_OVERRUN, 32'h0, 32'h0));
    registers.push_back(make_register(ADDR_PENDING, 32'h0, 32'h0));
    for (int slice = 0; slice < 4; slice++) begin
      registers.push_back(make_register(ADDR_FRAME_COUNT + 16'(4 * slice), 32'h0, 32'h0));
      registers.push_back(make_register(ADDR_STALL_COUNT + 16'(4 * slice), 32'h0, 32'h0));
    end
    for (int n = 0; n < 32; n++) begin
      registers.push_back(make_register(ADDR_GAIN + 16'(4 * n), 32'h0, 32'h0000_000F));
    end
  endfunction

  // Every register at its reset value, and a sample of both tables at 0.
  task automatic check_reset_values(input string text);
    build_register_table();
    foreach (registers[r]) begin
      expect_register(registers[r].addr, registers[r].value, text);
    end
    for (int n = 0; n < 16; n++) begin
      expect_register(ADDR_RESULT + 16'(4 * random.below(256)), 32'h0, text);
      expect_register(ADDR_PEAKS + 16'(4 * random.below(256)), 32'h0, text);
    end
  endtask

  // Random values in every writable field, kept in the table's value column.
  // RUN and START stay 0, so no census starts.
  task automatic write_random_registers();
    build_register_table();
    foreach (registers[r]) begin
      logic [31:0] value = random.next();

      if (registers[r].mask == 32'h0) begin
        continue;
      end
      if (registers[r].addr == ADDR_CTRL) begin
        value[1:0] = 2'b00;
      end
      write_register(registers[r].addr, value);
      registers[r].value = value & registers[r].mask;
    end
  endtask

  task automatic check_written_registers(input string text);
    foreach (registers[r]) begin
      if (registers[r].mask != 32'h0) begin
        expect_register(registers[r].addr, registers[r].value, text);
      end
    end
  endtask

  // CENSUS CONTROL
  task automatic configure_dwells(input int frames, input int cycles, input int silence,
                                  input int offset, input logic [31:0] shifts);
    write_register(ADDR_DWELL_FRAMES, 32'(frames));
    write_register(ADDR_DWELL_CYCLES, 32'(cycles));
    write_register(ADDR_SILENCE, 32'(silence));
    write_register(ADDR_LANE_OFFSET, 32'(offset));
    write_register(ADDR_ACC_SHIFT, shifts);
  endtask

  task automatic start_census(input logic [3:0] slices);
    write_register(ADDR_CTRL, {24'h0, slices, 4'b0010});
  endtask

  // Waits until the census count reaches target and no slice is busy.
  task automatic wait_censuses(input int target, input longint cycle_limit, output logic [31:0] status);
    longint first = clk_cycle;

    forever begin
      wait_clk(400);
      read_register(ADDR_STATUS, status);
      if (int'(status[31:16]) >= target && status[4:0] == 5'b0) begin
        break;
      end
      if (clk_cycle - first > cycle_limit) begin
        check(1'b0, $sformatf("censuses not done after %0d cycles, STATUS %08h", clk_cycle - first, status));
        break;
      end
    end
  endtask

  // AHB ERRORS
  task automatic expect_response(input logic [15:0] addr, input logic write, input logic [2:0] size,
                                 input logic error, input string text);
    ahb_response_t response;

    u_ahb.transfer(addr, write, size, 32'hFFFF_FFFF, response);
    check(response.error == error,
          $sformatf("%s: %s of 0x%04h size %0d ended %s", text, write ? "write" : "read", addr, size,
                    response.error ? "ERROR" : "OKAY"));
  endtask

  task automatic run_ahb_errors();
    logic [15:0] unmapped[$];
    logic [31:0] value;
    ahb_request_t requests[$];
    ahb_response_t responses[$];
    int cycles;

    power_up();
    check_reset_values("after power-up");

    // read-back of every writable field
    write_random_registers();
    check_written_registers("read-back");
    u_ahb.write(ADDR_CTRL, 32'h0000_00F2 & 32'hFFFF_FFFD);
    write_register(ADDR_CTRL, 32'h0000_00F0);
    registers[1].value = 32'h0000_00F0;

    // writes to read-only registers are ignored with OKAY
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PENDING, 32'hFFFF_FFFF);
    write_register(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_REF0_FREQ, 32'hFFFF_FFFF);
    write_register(ADDR_RESULT + 16'h10, 32'hFFFF_FFFF);
    write_register(ADDR_PEAKS + 16'h20, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_PENDING, 32'h0, "PENDING after a write");
    expect_register(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    expect_register(ADDR_RESULT + 16'h10, 32'h0, "RESULT after a write");
    expect_register(ADDR_PEAKS + 16'h20, 32'h0, "PEAKS after a write");

    // unmapped addresses
    unmapped = {16'h0068, 16'h006C, 16'h0070, 16'h007C, 16'h00A0, 16'h00C4, 16'h00FC, 16'h0180,
                16'h0200, 16'h03FC, 16'h0C00, 16'h1000, 16'h4800, 16'h8000, 16'hFFFC};
    for (int n = 0; n < 8; n++) begin
      unmapped.push_back(16'h0C00 + 16'(4 * random.below(16'h3D00)));
    end
    foreach (unmapped[n]) begin
      expect_response(unmapped[n], 1'b0, HSIZE_WORD, 1'b1, "unmapped");
      expect_response(unmapped[n], 1'b1, HSIZE_WORD, 1'b1, "unmapped");
    end

    // sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_response(ADDR_DWELL_CYCLES, 1'b0, 3'(size), 1'b1, "size");
        expect_response(ADDR_DWELL_CYCLES, 1'b1, 3'(size), 1'b1, "size");
        expect_response(ADDR_GAIN + 16'h8, 1'b1, 3'(size), 1'b1, "size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(ADDR_DWELL_CYCLES + 16'(offset), 1'b0, HSIZE_WORD, 1'b1, "unaligned");
      expect_response(ADDR_DWELL_CYCLES + 16'(offset), 1'b1, HSIZE_WORD, 1'b1, "unaligned");
      expect_response(ADDR_RESULT + 16'(offset), 1'b0, HSIZE_WORD, 1'b1, "unaligned");
    end
    check_written_registers("after refused writes");

    // transfers that must have no effect: unselected, BUSY, IDLE with hsel
    requests = {};
    requests.push_back(word_request(ADDR_DWELL_CYCLES, 1'b1, 32'h1234_5678));
    requests[0].select = 1'b0;
    requests.push_back(word_request(ADDR_DWELL_CYCLES, 1'b1, 32'h2345_6789));
    requests[1].trans = HTRANS_BUSY;
    requests.push_back(word_request(ADDR_DWELL_CYCLES, 1'b1, 32'h3456_789A));
    requests[2].trans = HTRANS_IDLE;
    requests.push_back(word_request(ADDR_SILENCE, 1'b0, 32'h0));
    requests[3].select = 1'b0;
    u_ahb.run(requests, responses);
    check_written_registers("after transfers with no effect");

    // back-to-back transfers, an ERROR among them, and another slave's wait
    // states in front of an address phase
    requests = {};
    requests.push_back(word_request(ADDR_THRESH, 1'b1, 32'hA5A5_0001));
    requests.push_back(word_request(ADDR_THRESH, 1'b0, 32'h0));
    requests.push_back(word_request(16'h0070, 1'b0, 32'h0));
    requests.push_back(word_request(ADDR_THRESH + 16'h4, 1'b1, 32'h5A5A_0002));
    requests.push_back(word_request(16'h00A0, 1'b1, 32'h0));
    requests.push_back(word_request(ADDR_THRESH + 16'h4, 1'b0, 32'h0));
    requests.push_back(word_request(ADDR_GAIN + 16'h44, 1'b1, 32'h0000_0005));
    requests[6].foreign_waits = 3;
    requests.push_back(word_request(ADDR_GAIN + 16'h44, 1'b0, 32'h0));
    requests.push_back(word_request(ADDR_THRESH, 1'b1, 32'hA5A5_0003));
    requests[8].size = HSIZE_HALF;
    requests.push_back(word_request(ADDR_THRESH, 1'b0, 32'h0));
    for (int pass = 0; pass < 2; pass++) begin
      u_ahb.cancel_after_error = pass == 1;
      u_ahb.run(requests, responses);
      check(!responses[0].error && !responses[1].error && responses[1].rdata == 32'hA5A5_0001,
            $sformatf("back-to-back write and read of THRESH0: %08h", responses[1].rdata));
      check(responses[2].error && responses[4].error && responses[8].error, "ERROR inside a sequence");
      check(!responses[3].error && !responses[5].error && responses[5].rdata == 32'h5A5A_0002,
            $sformatf("transfers after an ERROR: %08h", responses[5].rdata));
      check(!responses[6].error && !responses[7].error && responses[7].rdata == 32'h5,
            $sformatf("GAIN after another slave's wait states: %08h", responses[7].rdata));
      check(!responses[9].error && responses[9].rdata == 32'hA5A5_0001,
            $sformatf("THRESH0 after a refused halfword write: %08h", responses[9].rdata));
    end
    u_ahb.cancel_after_error = 1'b0;

    // wait states of each kind of access
    u_ahb.max_waits = 0;
    read_register(ADDR_CTRL, value);
    read_register(ADDR_GAIN + 16'h7C, value);
    read_register(ADDR_FRAME_COUNT + 16'hC, value);
    read_register(ADDR_RESULT + 16'h3FC, value);
    read_register(ADDR_PEAKS + 16'h3FC, value);
    $display("most wait states of a register, slice or table access: %0d", u_ahb.max_waits);

    // access while the core is in reset
    assert_core_reset();
    wait_hclk(4);
    expect_response(ADDR_ID, 1'b0, HSIZE_WORD, 1'b1, "core in reset");
    expect_response(ADDR_DWELL_FRAMES, 1'b1, HSIZE_WORD, 1'b1, "core in reset");
    expect_response(ADDR_GAIN, 1'b0, HSIZE_WORD, 1'b1, "core in reset");
    expect_response(ADDR_RESULT, 1'b0, HSIZE_WORD, 1'b1, "core in reset");
    expect_response(ADDR_PEAKS + 16'h100, 1'b1, HSIZE_WORD, 1'b1, "core in reset");
    wait_clk(40);
    release_core_reset();
    u_ahb.wait_bound = 300;
    wait_core_ready(READY_BOUND, cycles);
    check_reset_values("after a core reset");
    u_ahb.wait_bound = 32;
  endtask

  // RESETS IN MID-TRAFFIC
  // Every carrier of every slice runs, so each reset lands on samples,
  // captures, transforms and bus transfers in flight.
  task automatic start_all_carriers(input int play);
    for (int slice = 0; slice < 4; slice++) begin
      for (int carrier = 0; carrier < 8; carrier++) begin
        carrier_config_t config_in;
        kind_t kind = kind_t'(KIND_ASK + random.below(6));

        config_in = default_config(kind, longint'(1000 * seed + 8 * slice + carrier));
        config_in.symbol_rate = 0.5e6 + 0.25e6 * random.below(8);
        config_in.offset = 2.0e3 * random.below(20);
        config_in.level_dbfs = -6.0 - random.below(20);
        load_carrier(slice, carrier, config_in, play, -1);
      end
    end
  endtask

  // One transfer with a reset in a chosen hclk cycle of it. Cycle 0 is the
  // address phase, cycle 1 the first data-phase cycle.
  task automatic transfer_with_reset(input logic [15:0] addr, input logic write, input logic [31:0] wdata,
                                     input logic core, input int cycle, output ahb_response_t response);
    fork
      u_ahb.transfer(addr, write, HSIZE_WORD, wdata, response);
      begin
        wait (u_ahb.transfer_cycle == cycle);
        if (core) begin
          assert_core_reset();
          wait_clk(CORE_RESET_MIN);
          release_core_reset();
        end else begin
          assert_ahb_reset();
          wait_hclk(AHB_RESET_MIN);
          release_ahb_reset();
        end
      end
    join
    wait (rst_n === 1'b1 && hresetn === 1'b1);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] value;
    ahb_response_t response;
    int cycles;
    int typical_waits;
    int censuses;

    // random start: random settings, every slice in a census
    power_up();
    start_all_carriers(PLAY_RUN);
    write_random_registers();
    configure_dwells(2 + random.below(3), 32'h0100_0000, 1024, 550, 32'h0);
    start_census(4'hF);
    wait_clk(3000 + random.below(6000));

    // both resets together at their minimum lengths, in a random order
    if (random.below(2) == 0) begin
      assert_core_reset();
      assert_ahb_reset();
    end else begin
      assert_ahb_reset();
      assert_core_reset();
    end
    wait_hclk(AHB_RESET_MIN);
    wait_clk(CORE_RESET_MIN);
    if (random.below(2) == 0) begin
      release_core_reset();
      release_ahb_reset();
    end else begin
      release_ahb_reset();
      release_core_reset();
    end
    u_ahb.wait_bound = 300;
    wait_core_ready(READY_BOUND, cycles);
    check_reset_values("after both resets");
    u_ahb.wait_bound = 32;

    // core reset alone in mid-traffic, with an access right after it
    write_random_registers();
    configure_dwells(2, 32'h0100_0000, 1024, 550, 32'h0);
    start_census(4'hF);
    wait_clk(2000 + random.below(4000));
    assert_core_reset();
    wait_clk(CORE_RESET_MIN);
    release_core_reset();
    @(negedge hclk);
    u_ahb.transfer(ADDR_DWELL_FRAMES, 1'b0, HSIZE_WORD, 32'h0, response);
    check(response.error, "access in the first hclk cycle after the core reset not refused");
    u_ahb.wait_bound = 300;
    wait_core_ready(READY_BOUND, cycles);
    $display("core ready %0d hclk cycles after release", cycles);
    check_reset_values("after the core reset alone");
    u_ahb.wait_bound = 32;
    wait_clk(3000);
    check(u_records.records.size() == 0 || u_records.records[$].cycle < clk_cycle - 3000,
          "record after the core reset stopped every census");

    // AHB reset alone in mid-traffic: the core runs on and keeps its settings
    write_random_registers();
    configure_dwells(1, 32'h0100_0000, 1024, 550, 32'h0);
    registers[3].value = 32'h1;
    write_register(ADDR_CTRL, 32'h0000_0012);
    wait_clk(1000 + random.below(3000));
    ahb_reset(AHB_RESET_MIN);
    u_ahb.transfer(ADDR_DWELL_FRAMES, 1'b0, HSIZE_WORD, 32'h0, response);
    check(!response.error && response.rdata == 32'h1,
          $sformatf("access in the first hclk cycle after the AHB reset: %s %08h",
                    response.error ? "ERROR" : "OKAY", response.rdata));
    read_register(ADDR_STATUS, status);
    check(status[0] == 1'b1, $sformatf("census of slice 0 lost to the AHB reset: STATUS %08h", status));
    wait_censuses(1, 200000, status);
    check(status[31:16] == 16'd1, $sformatf("STATUS %08h after one census", status));

    // no phantom access: a START left as the last transfer must not repeat
    // after an AHB reset
    write_register(ADDR_CTRL, 32'h0000_0012);
    wait (u_records.records.size() >= 16);
    wait_clk(200);
    ahb_reset(AHB_RESET_MIN);
    wait_hclk(40);
    read_register(ADDR_STATUS, status);
    check(status == 32'h0002_0000, $sformatf("STATUS %08h after an AHB reset that followed a START", status));

    // the crossing: each reset in each hclk cycle of a read and a write
    u_ahb.transfer(ADDR_THRESH, 1'b0, HSIZE_WORD, 32'h0, response);
    typical_waits = response.waits;
    $display("a register read takes %0d wait states", typical_waits);
    for (int core = 0; core < 2; core++) begin
      for (int cycle = 0; cycle <= typical_waits + 1; cycle++) begin
        for (int direction = 0; direction < 2; direction++) begin
          logic [31:0] old_value = 32'h1111_0000 | 32'(cycle);
          logic [31:0] new_value = 32'hEEEE_0000 | 32'(cycle);

          write_register(ADDR_THRESH + 16'h8, old_value);
          transfer_with_reset(ADDR_THRESH + 16'h8, direction[0], new_value, core[0], cycle, response);
          u_ahb.wait_bound = 300;
          wait_core_ready(READY_BOUND, cycles);
          u_ahb.wait_bound = 32;
          read_register(ADDR_THRESH + 16'h8, value);

          if (core == 0) begin
            check(response.aborted, "transfer not cut by the AHB reset");
            if (direction == 1) begin
              check(value == old_value || value == new_value,
                    $sformatf("AHB reset in cycle %0d of a write left %08h", cycle, value));
            end else begin
              check(value == old_value, $sformatf("AHB reset in cycle %0d of a read changed the register to %08h", cycle, value));
            end
          end else begin
            check(value == 32'h0, $sformatf("core reset in cycle %0d left THRESH2 %08h", cycle, value));
            if (direction == 0 && !response.error) begin
              check(response.rdata == old_value,
                    $sformatf("core reset in cycle %0d of a read: OKAY with %08h", cycle, response.rdata));
            end
          end

          // the next transfers complete normally
          write_register(ADDR_THRESH + 16'hC, new_value ^ 32'h00FF_FF00);
          expect_register(ADDR_THRESH + 16'hC, new_value ^ 32'h00FF_FF00, "transfer after a reset");
        end
      end
    end
  endtask

  // SMOKE
  // SMOKE
  // SMOKE
  task automatic run_smoke();
    logic [31:0] value;

    power_up();
    u_ahb.read(ADDR_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h", value));
  endtask

endmodule
