// Unit bench of the slice front end, slice registers and dwell control.
`timescale 1ns/1ps

module front_tb;

  import uvira_pkg::*;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;
  real  period_ns;

  initial begin
    period_ns = 7.692;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // STREAM AND BUS PINS
  logic        in_valid;
  logic [2:0]  in_tag;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        cfg_valid;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;

  // STUBS OF THE OTHER SLICE UNITS
  logic             frame_done;
  logic [2:0]       frame_carrier;
  logic [LANES-1:0] stall;
  logic             lanes_idle;
  logic             peak_done;
  logic             peak_busy;
  logic             clear_busy;
  logic [7:0]       carrier_saturated;

  // INTERNAL CONNECTIONS
  logic [1:0]             mode;
  logic                   dwell_start_request;
  logic                   abort_request;
  logic                   est_start;
  logic [12:0]            dwell_frames;
  logic [31:0]            dwell_cycles;
  logic [15:0]            silence;
  logic [10:0]            lane_offset;
  logic [4:0]             acc_shift;
  logic [7:0]             tap_sel;
  logic [11:0]            tap_shift;
  logic [31:0]            gain;
  logic                   est_busy;
  logic                   est_gain_we;
  logic [2:0]             est_gain_carrier;
  logic [3:0]             est_gain;
  logic                   dwell_busy;
  logic                   dwell_start;
  logic                   dwell_stop;
  logic                   peak_start;
  logic                   dwell_short;
  logic [12:0]            dwell_target;
  logic [13*CARRIERS-1:0] frames;
  logic [31:0]            frame_count;
  logic [31:0]            stall_count;
  logic [31:0]            dwell_used;
  logic [LANES-1:0]       grid_tick;
  logic                   nl_valid;
  logic [2:0]             nl_tag;
  logic [15:0]            nl_i;
  logic [15:0]            nl_q;
  logic [1:0]             tap_valid;
  logic [31:0]            tap_data;

  slice_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .mode(mode),
    .dwell_start_request(dwell_start_request),
    .abort_request(abort_request),
    .est_start(est_start),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .tap_sel(tap_sel),
    .tap_shift(tap_shift),
    .gain(gain),
    .est_gain_we(est_gain_we),
    .est_gain_carrier(est_gain_carrier),
    .est_gain(est_gain),
    .dwell_busy(dwell_busy),
    .est_busy(est_busy),
    .peak_busy(peak_busy),
    .clear_busy(clear_busy),
    .frames(frames),
    .carrier_saturated(carrier_saturated),
    .frame_count(frame_count),
    .stall_count(stall_count),
    .dwell_used(dwell_used)
  );

  slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_request(dwell_start_request),
    .abort_request(abort_request),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .lane_offset(lane_offset),
    .frame_done(frame_done),
    .frame_carrier(frame_carrier),
    .stall(stall),
    .lanes_idle(lanes_idle),
    .peak_done(peak_done),
    .dwell_start(dwell_start),
    .dwell_stop(dwell_stop),
    .peak_start(peak_start),
    .dwell_busy(dwell_busy),
    .dwell_short(dwell_short),
    .dwell_target(dwell_target),
    .frames(frames),
    .frame_count(frame_count),
    .stall_count(stall_count),
    .dwell_used(dwell_used),
    .grid_tick(grid_tick)
  );

  slice_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_i(in_i),
    .in_q(in_q),
    .mode(mode),
    .gain(gain),
    .est_start(est_start),
    .silence(silence),
    .tap_sel(tap_sel),
    .tap_shift(tap_shift),
    .nl_valid(nl_valid),
    .nl_tag(nl_tag),
    .nl_i(nl_i),
    .nl_q(nl_q),
    .est_busy(est_busy),
    .est_gain_we(est_gain_we),
    .est_gain_carrier(est_gain_carrier),
    .est_gain(est_gain),
    .tap_valid(tap_valid),
    .tap_data(tap_data)
  );

  // ERROR COUNTING
  longint cycle;
  int errors;
  int checks;

  task automatic fail(input string text);
    errors++;
    $error("BENCH ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic longint apply_gain(input longint x, input int g);
    longint scaled;
    if (g >= 0) begin
      scaled = x * (64'sd1 <<< g);
    end else begin
      scaled = (x + (64'sd1 <<< (-g - 1))) >>> (-g);
    end
    return clamp(scaled, -2048, 2047);
  endfunction

  function automatic void nonlinear(input longint i, input longint q, input int m,
                                    output longint out_i, output longint out_q);
    longint a16;
    longint b16;
    if (m == 1) begin
      out_i = clamp(i * i - q * q, -32768, 32767);
      out_q = clamp(2 * i * q, -32768, 32767);
    end else if (m == 2) begin
      a16 = clamp(i * i - q * q, -32768, 32767);
      b16 = clamp(2 * i * q, -32768, 32767);
      out_i = clamp((a16 * a16 - b16 * b16 + 512) >>> 10, -32768, 32767);
      out_q = clamp((2 * a16 * b16 + 512) >>> 10, -32768, 32767);
    end else begin
      out_i = clamp(i * i + q * q, 0, 32767);
      out_q = 0;
    end
  endfunction

  function automatic int signed4(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  // CYCLE MODEL
  // Cycle n ends at the n-th rising edge; every value below is the one seen in that cycle.
  typedef struct {
    bit     valid;
    int     tag;
    longint i;
    longint q;
    int     m;
  } sample_t;

  typedef struct {
    longint due;
    int     tag;
    longint i;
    longint q;
    int     m;
  } expect_t;

  sample_t pin_history [16];
  sample_t gained_history [16];
  expect_t nl_expected [$];
  int      nl_seen;
  int      mode_checked;
  longint  dwell_start_cycle;
  bit      in_dwell;

  // tap model state
  bit      tap_primed [2];
  longint  tap_accumulator [2];
  logic [3:0] tap_select_last [2];
  bit      tap_pending [2];
  longint  tap_difference [2];
  bit      tap_due [2];
  longint  tap_value [2];
  longint  tap_expected_data [2];
  int      tap_seen [2];

  // estimate model state
  bit      estimate_collecting;
  bit      estimate_running;
  longint  estimate_start_cycle;
  longint  estimate_cycles;
  int      estimate_count [8];
  int      estimate_turn;                    // carrier whose turn it is, 8 when all are done
  longint  estimate_turn_start;              // first pins cycle of the turn
  longint  estimate_end;                     // first cycle with estimate_busy low again
  cse_model_pkg::sample_frame_t estimate_frame_i [8];
  cse_model_pkg::sample_frame_t estimate_frame_q [8];

  // cfg read tracking
  longint  read_issue [$];
  logic [31:0] read_results [$];

  // dwell pulse log
  longint  start_pulses [$];
  longint  stop_pulses [$];
  longint  peak_pulses [$];
  longint  tick_cycles [2][$];
  bit      reset_previous;
  bit      reset_seen;
  bit      judging;

  initial begin
    cycle = 0;
    nl_seen = 0;
    mode_checked = 0;
    in_dwell = 1'b0;
    for (int k = 0; k < 2; k++) begin
      tap_primed[k] = 1'b0;
      tap_accumulator[k] = 0;
      tap_select_last[k] = '0;
      tap_pending[k] = 1'b0;
      tap_due[k] = 1'b0;
      tap_expected_data[k] = 0;
      tap_seen[k] = 0;
    end
    for (int n = 0; n < 16; n++) begin
      pin_history[n].valid = 1'b0;
      gained_history[n].valid = 1'b0;
    end
    estimate_collecting = 1'b0;
  end

  task automatic observe();
    sample_t pins;
    sample_t looked;
    sample_t tapped;
    expect_t entry;
    longint  oi;
    longint  oq;
    int      n;

    n = int'(cycle % 16);


    // pins of this cycle
    pins.valid = in_valid && rst_n;
    pins.tag = in_tag;
    pins.i = longint'($signed(in_i));
    pins.q = longint'($signed(in_q));
    pins.m = 0;
    pin_history[n] = pins;

    // stage 1 uses the gain and mode of this cycle for the sample of the previous one
    looked = pin_history[(n + 15) % 16];
    looked.m = mode;
    if (looked.valid && longint'(cse_model_pkg::apply_gain(int'(looked.i), signed4(gain[4*looked.tag +: 4]))) != apply_gain(looked.i, signed4(gain[4*looked.tag +: 4]))) begin
      fail("gain formula and reference model disagree");
    end
    if (looked.valid) begin
      looked.i = apply_gain(looked.i, signed4(gain[4*looked.tag +: 4]));
      looked.q = apply_gain(looked.q, signed4(gain[4*looked.tag +: 4]));
      nonlinear(looked.i, looked.q, mode == 2'd3 ? 0 : int'(mode), oi, oq);
      if (mode != 2'd3) begin
        int model_i;
        int model_q;
        cse_model_pkg::nonlinear(mode, int'(looked.i), int'(looked.q), model_i, model_q);
        if (longint'(model_i) != oi || longint'(model_q) != oq) begin
          fail("formulas and reference model disagree");
        end
      end
      entry.due = cycle + 7;
      entry.tag = looked.tag;
      entry.i = oi;
      entry.q = oq;
      entry.m = mode;
      nl_expected.push_back(entry);
    end
    gained_history[n] = looked;

    // nonlinear output check
    if (nl_valid) begin
      if (nl_expected.size() == 0) begin
        fail("nl_valid without a sample");
      end else begin
        entry = nl_expected.pop_front();
        checks++;
        nl_seen++;
        if (entry.due != cycle || entry.tag != int'(nl_tag) || entry.i != longint'($signed(nl_i)) || entry.q != longint'($signed(nl_q))) begin
          fail($sformatf("nl: due %0d tag %0d i %0d q %0d mode %0d, got tag %0d i %0d q %0d", entry.due, entry.tag, entry.i, entry.q, entry.m, nl_tag, $signed(nl_i), $signed(nl_q)));
        end
        if (in_dwell && cycle >= dwell_start_cycle) begin
          mode_checked++;
          if (entry.m != int'(mode)) begin
            fail("sample of the previous mode after dwell_start");
          end
        end
      end
    end else if (nl_expected.size() != 0 && nl_expected[0].due <= cycle) begin
      fail("nl sample missing");
      void'(nl_expected.pop_front());
    end

    // taps: the scaled value of the previous cycle's sample is due now
    for (int k = 0; k < 2; k++) begin
      if (tap_due[k]) begin
        if (!tap_valid[k]) begin
          fail($sformatf("tap %0d sample missing", k));
        end
        tap_expected_data[k] = tap_value[k];
        tap_seen[k]++;
      end else if (tap_valid[k]) begin
        fail($sformatf("tap %0d pulse without a sample", k));
      end
      checks++;
      if (longint'($signed(tap_data[16*k +: 16])) != tap_expected_data[k]) begin
        fail($sformatf("tap %0d data %0d expected %0d", k, $signed(tap_data[16*k +: 16]), tap_expected_data[k]));
      end
      tap_due[k] = tap_pending[k];
      if (tap_pending[k]) begin
        tap_value[k] = tap_difference[k] >>> tap_shift[8*k +: 4];
      end
      tap_pending[k] = 1'b0;
    end

    // taps: stage 4 holds the envelope of the sample gained three cycles ago
    tapped = gained_history[(n + 12) % 16];
    for (int k = 0; k < 2; k++) begin
      logic [3:0] select;
      bit take;
      bit seeded;
      longint envelope;
      select = tap_sel[4*k +: 4];
      take = tapped.valid && select[3] && tapped.tag == int'(select[2:0]);
      seeded = tap_primed[k] && select == tap_select_last[k];
      envelope = clamp(tapped.i * tapped.i + tapped.q * tapped.q, 0, 32767);
      if (take) begin
        tap_pending[k] = 1'b1;
        if (seeded) begin
          tap_difference[k] = envelope - (tap_accumulator[k] >>> 6);
          tap_accumulator[k] = tap_accumulator[k] + envelope - (tap_accumulator[k] >>> 6);
        end else begin
          tap_difference[k] = 0;
          tap_accumulator[k] = envelope * 64;
        end
        tap_primed[k] = 1'b1;
      end else if (!select[3] || select != tap_select_last[k]) begin
        tap_primed[k] = 1'b0;
      end
      tap_select_last[k] = select;
    end

    // estimate: one carrier's turn at a time, from the pins of the start cycle on.
    // A turn ends with its 256th sample or after 256 x SILENCE cycles, and the
    // next turn takes samples from the third cycle after its last cycle.
    if (estimate_running && !est_busy) begin
      estimate_cycles = cycle - estimate_start_cycle;
      estimate_running = 1'b0;
      if (cycle != estimate_end) begin
        fail($sformatf("estimate ended in cycle %0d, expected %0d", cycle, estimate_end));
      end
    end
    if (est_start && !est_busy && rst_n) begin
      estimate_start_cycle = cycle;
      estimate_running = 1'b1;
      estimate_collecting = 1'b1;
      estimate_turn = 0;
      estimate_turn_start = cycle;
      for (int c = 0; c < 8; c++) begin
        estimate_count[c] = 0;
      end
    end
    if (estimate_collecting && estimate_turn < 8 && cycle >= estimate_turn_start) begin
      if (cycle - estimate_turn_start >= 256 * longint'(silence)) begin
        estimate_turn++;
        estimate_turn_start = cycle + 2;
      end else if (pins.valid && pins.tag == estimate_turn) begin
        estimate_frame_i[pins.tag][estimate_count[pins.tag]] = int'(pins.i);
        estimate_frame_q[pins.tag][estimate_count[pins.tag]] = int'(pins.q);
        estimate_count[pins.tag]++;
        if (estimate_count[pins.tag] == 256) begin
          estimate_turn++;
          estimate_turn_start = cycle + 3;
        end
      end
      if (estimate_turn == 8) begin
        estimate_end = estimate_turn_start + 1;
      end
    end

    // cfg responses
    if (cfg_rvalid) begin
      if (read_issue.size() == 0) begin
        fail("cfg_rvalid without a read");
      end else if (read_issue.pop_front() + 3 != cycle) begin
        fail("read latency is not 3 cycles");
      end
      read_results.push_back(cfg_rdata);
    end else if (cfg_rdata != '0) begin
      fail("cfg_rdata not 0 without cfg_rvalid");
    end
    if (cfg_valid && !cfg_write && rst_n) begin
      read_issue.push_back(cycle);
    end

    // dwell pulses and grid ticks
    if (dwell_start) begin
      start_pulses.push_back(cycle);
    end
    if (dwell_stop) begin
      stop_pulses.push_back(cycle);
    end
    if (peak_start) begin
      peak_pulses.push_back(cycle);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (grid_tick[lane]) begin
        tick_cycles[lane].push_back(cycle);
      end
    end

    // reset clears every pipeline and the tap state
    if (!rst_n) begin
      for (int h = 0; h < 16; h++) begin
        pin_history[h].valid = 1'b0;
        gained_history[h].valid = 1'b0;
      end
      nl_expected.delete();
      read_issue.delete();
      estimate_collecting = 1'b0;
      estimate_running = 1'b0;
      for (int k = 0; k < 2; k++) begin
        tap_primed[k] = 1'b0;
        tap_accumulator[k] = 0;
        tap_select_last[k] = '0;
        tap_pending[k] = 1'b0;
        tap_due[k] = 1'b0;
        tap_expected_data[k] = 0;
      end
      if (reset_previous && (nl_valid || tap_valid != '0 || cfg_rvalid || est_busy || dwell_busy || est_gain_we || dwell_start || dwell_stop || peak_start || grid_tick != '0)) begin
        fail("activity during reset");
      end
    end
    reset_previous = !rst_n;

    // control outputs are known from the first cycle after a reset
    if (reset_seen && rst_n) begin
      if ($isunknown({nl_valid, tap_valid, est_busy, est_gain_we, cfg_rvalid, cfg_rdata, dwell_busy, dwell_start, dwell_stop, peak_start, dwell_short, grid_tick, tap_data})) begin
        fail("unknown control output after reset");
      end
      if ($isunknown({mode, dwell_start_request, abort_request, est_start, dwell_frames, dwell_cycles, silence, lane_offset, acc_shift, tap_sel, tap_shift, gain, frames, frame_count, stall_count, dwell_used, dwell_target})) begin
        fail("unknown register after reset");
      end
    end
    if (!rst_n) begin
      reset_seen = 1'b1;
    end

  endtask

  // outputs are judged from the cycle after the first reset edge
  always @(posedge clk) begin
    if (judging) begin
      observe();
    end else begin
      judging = !rst_n;
      reset_previous = !rst_n;
    end
    cycle = cycle + 1;
  end

  // STREAM DRIVER
  bit     stream_on;
  bit     stream_random_tags;
  int     stream_amplitude [8];
  bit     stream_present [8];
  int     stream_sparse [8];
  int     stream_corner_percent;
  bit     stream_constant [8];

  // samples whose x^4 products sit on a rounding step, and full-scale pairs
  localparam int CORNER_PAIRS = 13;
  int corner_pairs [CORNER_PAIRS][2] = '{
    '{18, 38}, '{-30, -54}, '{-26, -30}, '{138, -2}, '{-94, 6}, '{-70, -66},
    '{-2048, -2048}, '{2047, -2048}, '{-2048, 2047}, '{2047, 2047}, '{1448, 1448}, '{1449, -1448},
    '{10, -2000}
  };
  int     stream_next_tag;
  longint stream_delivered [8];

  function automatic logic [11:0] draw_component(input int amplitude);
    int value;
    int corner;
    if (stream_corner_percent > 0 && $urandom_range(99) < stream_corner_percent) begin
      corner = $urandom_range(7);
      case (corner)
        0: value = -2048;
        1: value = 2047;
        2: value = 0;
        3: value = -1;
        4: value = 1;
        5: value = -2047;
        6: value = 1024;
        default: value = -1024;
      endcase
    end else if (amplitude == 0) begin
      value = 0;
    end else if (amplitude > 2047) begin
      value = -2048;
    end else begin
      value = int'($urandom_range(2 * amplitude)) - amplitude;
    end
    return 12'(value);
  endfunction

  initial begin
    stream_on = 1'b0;
    stream_random_tags = 1'b0;
    stream_corner_percent = 0;
    stream_next_tag = 0;
    for (int c = 0; c < 8; c++) begin
      stream_amplitude[c] = 2047;
      stream_present[c] = 1'b1;
      stream_sparse[c] = 0;
      stream_delivered[c] = 0;
      stream_constant[c] = 1'b0;
    end
    in_valid = 1'b0;
    in_tag = '0;
    in_i = '0;
    in_q = '0;
    forever begin
      int tag;
      int pair;
      @(negedge clk);
      if (stream_random_tags) begin
        tag = $urandom_range(7);
      end else begin
        tag = stream_next_tag;
        stream_next_tag = (stream_next_tag + 1) % 8;
      end
      in_tag = 3'(tag);
      in_i = draw_component(stream_amplitude[tag]);
      in_q = draw_component(stream_amplitude[tag]);
      if (stream_constant[tag]) begin
        in_i = 12'(stream_amplitude[tag]);
        in_q = 12'(stream_amplitude[tag]);
      end else if (stream_corner_percent > 0 && $urandom_range(99) < stream_corner_percent) begin
        pair = $urandom_range(CORNER_PAIRS - 1);
        in_i = 12'(corner_pairs[pair][0]);
        in_q = 12'(corner_pairs[pair][1]);
      end
      in_valid = stream_on && stream_present[tag];
      if (in_valid && stream_sparse[tag] > 0) begin
        in_valid = $urandom_range(stream_sparse[tag] - 1) == 0;
      end
      if (in_valid && rst_n) begin
        stream_delivered[tag]++;
      end
    end
  end

  // STUB DRIVERS
  int peak_delay;
  int stall_pulses_sent;

  initial begin
    frame_done = 1'b0;
    frame_carrier = '0;
    stall = '0;
    lanes_idle = 1'b1;
    peak_done = 1'b0;
    peak_busy = 1'b0;
    clear_busy = 1'b0;
    carrier_saturated = '0;
    peak_delay = 20;
    stall_pulses_sent = 0;
  end

  always @(posedge clk) begin
    if (peak_start) begin
      fork
        begin
          repeat (peak_delay) @(negedge clk);
          peak_done = 1'b1;
          @(negedge clk);
          peak_done = 1'b0;
        end
      join_none
    end
  end

  // BUS TASKS
  task automatic cfg_request(input bit write, input logic [5:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
  endtask

  task automatic cfg_idle();
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    cfg_request(1'b1, addr, data);
    cfg_idle();
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    read_results.delete();
    cfg_request(1'b0, addr, $urandom);
    cfg_idle();
    repeat (4) @(negedge clk);
    if (read_results.size() != 1) begin
      fail($sformatf("read of 0x%02h got %0d answers", addr, read_results.size()));
      data = 'x;
    end else begin
      data = read_results.pop_front();
    end
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("register 0x%02h read 0x%08h expected 0x%08h", addr, data, expected));
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic drain_pipeline();
    repeat (12) @(negedge clk);
  endtask

  function automatic logic [31:0] reset_value(input int addr);
    case (addr)
      8'h01: return 32'd64;
      8'h02: return 32'h0100_0000;
      8'h03: return 32'd1024;
      8'h04: return 32'd550;
      default: return 32'd0;
    endcase
  endfunction

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written [64];
    logic [31:0] expected [64];
    $display("test registers");

    // reset values, unmapped addresses
    for (int a = 0; a < 64; a++) begin
      expect_read(6'(a), reset_value(a));
    end

    // back-to-back reads: one request per cycle
    read_results.delete();
    for (int a = 0; a < 8; a++) begin
      cfg_request(1'b0, 6'(a), '0);
    end
    cfg_idle();
    repeat (4) @(negedge clk);
    checks++;
    if (read_results.size() != 8) begin
      fail("back-to-back reads lost");
    end else begin
      for (int a = 0; a < 8; a++) begin
        if (read_results[a] != reset_value(a)) begin
          fail($sformatf("back-to-back read %0d", a));
        end
      end
    end

    // write every address, then read every address
    for (int a = 1; a < 64; a++) begin
      written[a] = $urandom;
      reg_write(6'(a), written[a]);
    end
    for (int a = 0; a < 64; a++) begin
      expected[a] = 32'd0;
    end
    expected[1] = (written[1][12:0] == 0) ? 32'd1 : (written[1][12:0] > 4096 ? 32'd4096 : {19'd0, written[1][12:0]});
    expected[2] = written[2];
    expected[3] = {16'd0, written[3][15:0]};
    expected[4] = {21'd0, written[4][10:0]};
    expected[5] = {27'd0, written[5][4:0]};
    expected[6] = {24'd0, written[6][7:0]};
    expected[7] = {20'd0, written[7][11:8], 4'd0, written[7][3:0]};
    for (int c = 0; c < 8; c++) begin
      expected[8 + c] = {28'd0, written[8 + c][3:0]};
    end
    for (int a = 0; a < 64; a++) begin
      expect_read(6'(a), expected[a]);
    end

    // DWELL_FRAMES storage rule
    reg_write(6'h01, 32'h0000_0000);
    expect_read(6'h01, 32'd1);
    reg_write(6'h01, 32'h0000_1001);
    expect_read(6'h01, 32'd4096);
    reg_write(6'h01, 32'h0000_1FFF);
    expect_read(6'h01, 32'd4096);
    reg_write(6'h01, 32'h0001_0000);
    expect_read(6'h01, 32'd1);
    reg_write(6'h01, 32'd4096);
    expect_read(6'h01, 32'd4096);
    reg_write(6'h01, 32'd4095);
    expect_read(6'h01, 32'd4095);

    // a read right after a write returns the new value
    read_results.delete();
    cfg_request(1'b1, 6'h02, 32'hDEAD_BEEF);
    cfg_request(1'b0, 6'h02, '0);
    cfg_request(1'b1, 6'h02, 32'h1234_5678);
    cfg_request(1'b0, 6'h02, '0);
    cfg_idle();
    repeat (4) @(negedge clk);
    checks++;
    if (read_results.size() != 2 || read_results[0] != 32'hDEAD_BEEF || read_results[1] != 32'h1234_5678) begin
      fail("read after write");
    end

    // STATUS bits from the other units
    peak_busy = 1'b1;
    expect_read(6'h00, 32'h4);
    peak_busy = 1'b0;
    clear_busy = 1'b1;
    expect_read(6'h00, 32'h8);
    clear_busy = 1'b0;
    carrier_saturated = 8'b1010_0101;
    for (int c = 0; c < 8; c++) begin
      expect_read(6'(8'h10 + c), carrier_saturated[c] ? 32'h0001_0000 : 32'h0);
    end
    carrier_saturated = '0;

    // mode loads from any CTRL write while no dwell is busy
    reg_write(6'h00, 32'h0000_0004);
    expect_read(6'h00, 32'h0000_0020);
    reg_write(6'h00, 32'h0000_0002);
    expect_read(6'h00, 32'h0000_0010);

    // writes during reset are ignored, and the first cycle after reset is served
    fork
      apply_reset(6);
      begin
        for (int w = 0; w < 6; w++) begin
          cfg_request(1'b1, 6'h03, 32'h0000_00AA);
        end
        cfg_request(1'b0, 6'h03, '0);
        cfg_idle();
      end
    join
    repeat (5) @(negedge clk);
    checks++;
    if (read_results.size() == 0 || read_results[$] != 32'd1024) begin
      fail($sformatf("write during reset landed or first read after reset lost (%0d answers)", read_results.size()));
    end
    for (int a = 0; a < 32; a++) begin
      expect_read(6'(a), reset_value(a));
    end
  endtask

  task automatic set_gains(input int values [8]);
    for (int c = 0; c < 8; c++) begin
      reg_write(6'(8 + c), 32'(values[c]) & 32'hF);
    end
  endtask

  task automatic test_nonlinear();
    int values [8];
    $display("test nonlinear");
    stream_on = 1'b1;
    for (int m = 0; m < 4; m++) begin
      reg_write(6'h00, 32'(m) << 1);
      // every gain on every carrier, with full-scale and corner samples
      for (int sweep = 0; sweep < 16; sweep++) begin
        for (int c = 0; c < 8; c++) begin
          values[c] = ((sweep + c) % 16) - 8;
          stream_amplitude[c] = (c < 2) ? 4096 : (c < 5 ? 2047 : (1 << (c + 2)));
        end
        stream_corner_percent = 30;
        stream_random_tags = sweep[0];
        set_gains(values);
        repeat (120) @(negedge clk);
      end
    end

    // I = Q = -2048 in every mode and gain 0
    stream_corner_percent = 0;
    for (int c = 0; c < 8; c++) begin
      values[c] = 0;
      stream_amplitude[c] = 4096;
    end
    set_gains(values);
    for (int m = 0; m < 3; m++) begin
      reg_write(6'h00, 32'(m) << 1);
      repeat (40) @(negedge clk);
    end

    // samples presented during a reset are dropped, the pipeline empties
    stream_random_tags = 1'b1;
    stream_corner_percent = 10;
    for (int c = 0; c < 8; c++) begin
      stream_amplitude[c] = 300 * (c + 1);
    end
    reg_write(6'h00, 32'd2 << 1);
    repeat (30) @(negedge clk);
    apply_reset(4);
    repeat (30) @(negedge clk);
    reg_write(6'h00, 32'd1 << 1);
    apply_reset(5);
    repeat (30) @(negedge clk);
    stream_on = 1'b0;
    drain_pipeline();
  endtask

  task automatic test_taps();
    int values [8];
    $display("test taps");
    for (int c = 0; c < 8; c++) begin
      values[c] = c - 4;
      stream_amplitude[c] = 200 * (c + 1);
    end
    set_gains(values);
    stream_corner_percent = 2;
    stream_random_tags = 1'b0;
    stream_on = 1'b1;
    reg_write(6'h06, {24'd0, 4'b1000 | 4'd5, 4'b1000 | 4'd2});
    reg_write(6'h07, {20'd0, 4'd3, 4'd0, 4'd0});
    repeat (2000) @(negedge clk);

    // shift changes, carrier changes, random tags, enable off and on
    stream_random_tags = 1'b1;
    for (int round = 0; round < 12; round++) begin
      reg_write(6'h07, {20'd0, 4'($urandom), 4'd0, 4'($urandom)});
      repeat ($urandom_range(50, 400)) @(negedge clk);
      reg_write(6'h06, {24'd0, 8'($urandom)});
      repeat ($urandom_range(50, 400)) @(negedge clk);
    end

    // a carrier change in the cycle of a sample of the new carrier
    stream_random_tags = 1'b0;
    for (int w = 0; w < 200; w++) begin
      cfg_request(1'b1, 6'h06, {24'd0, 1'b1, 3'($urandom), 1'b1, 3'($urandom)});
      repeat ($urandom_range(2)) @(negedge clk);
    end
    cfg_idle();

    // a reset while the taps run
    reg_write(6'h06, {24'd0, 4'b1000 | 4'd1, 4'b1000 | 4'd1});
    repeat (200) @(negedge clk);
    apply_reset(4);
    repeat (100) @(negedge clk);
    reg_write(6'h06, {24'd0, 4'b1000 | 4'd7, 4'b1000 | 4'd0});
    repeat (500) @(negedge clk);
    reg_write(6'h06, 32'd0);
    stream_on = 1'b0;
    drain_pipeline();
    checks++;
    if (tap_seen[0] < 200 || tap_seen[1] < 200) begin
      fail("too few tap samples checked");
    end
  endtask

  localparam int ESTIMATE_CYCLES = 8 * 2050 + 30;     // all eight carriers present in turn
  int estimate_before [8];

  task automatic begin_estimate(input int silence_value);
    logic [31:0] data;
    for (int c = 0; c < 8; c++) begin
      reg_read(6'(8 + c), data);
      estimate_before[c] = signed4(data[3:0]);
    end
    reg_write(6'h03, 32'(silence_value));
    read_results.delete();
    cfg_request(1'b1, 6'h00, 32'h8);
    cfg_request(1'b0, 6'h00, '0);
    cfg_idle();
    repeat (4) @(negedge clk);
    checks++;
    if (read_results.size() != 1 || read_results[0] != 32'h2) begin
      fail("STATUS right after ESTIMATE");
    end
  endtask

  task automatic finish_estimate(input longint started, input int expected_max_cycles);
    logic [31:0] data;
    do begin
      reg_read(6'h00, data);
    end while (data[1] && cycle - started < 300000);
    checks++;
    if (data[1]) begin
      fail("estimate does not end");
    end
    if (cycle - started > expected_max_cycles) begin
      fail($sformatf("estimate took %0d cycles", cycle - started));
    end
    for (int c = 0; c < 8; c++) begin
      int expected;
      if (estimate_count[c] == 256) begin
        expected = cse_model_pkg::estimate_gain(estimate_frame_i[c], estimate_frame_q[c]);
      end else begin
        expected = estimate_before[c];
      end
      expect_read(6'(8 + c), 32'(expected) & 32'hF);
    end
  endtask

  task automatic run_estimate(input int silence_value, input int expected_max_cycles);
    longint started;
    begin_estimate(silence_value);
    started = cycle;
    finish_estimate(started, expected_max_cycles);
  endtask

  task automatic test_estimate();
    int values [8];
    int levels [12];
    $display("test estimate");
    levels = '{0, 1, 3, 6, 12, 40, 100, 300, 700, 1500, 2047, 4096};
    stream_corner_percent = 0;
    stream_random_tags = 1'b0;
    stream_on = 1'b1;

    // all carriers present, levels across the whole range
    for (int run = 0; run < 6; run++) begin
      for (int c = 0; c < 8; c++) begin
        stream_amplitude[c] = levels[(run * 8 + c) % 12];
        values[c] = 3;
      end
      set_gains(values);
      run_estimate(1024, ESTIMATE_CYCLES + 200);
      checks++;
      if (estimate_cycles > ESTIMATE_CYCLES) begin
        fail($sformatf("estimate took %0d cycles", estimate_cycles));
      end
    end

    // constant samples 2^m put the sum exactly on a threshold, 2^(9+2m)
    for (int run = 0; run < 2; run++) begin
      for (int c = 0; c < 8; c++) begin
        stream_constant[c] = 1'b1;
        stream_amplitude[c] = (run == 0) ? (1 << c) : -(1 << (c + 3 < 11 ? c + 3 : 10));
        values[c] = 0;
      end
      set_gains(values);
      run_estimate(1024, ESTIMATE_CYCLES + 200);
    end
    for (int c = 0; c < 8; c++) begin
      stream_constant[c] = 1'b0;
    end

    // random levels and random tag order
    stream_random_tags = 1'b1;
    for (int run = 0; run < 6; run++) begin
      for (int c = 0; c < 8; c++) begin
        stream_amplitude[c] = $urandom_range(2047);
        values[c] = int'($urandom_range(15)) - 8;
      end
      set_gains(values);
      run_estimate(1024, 8 * ESTIMATE_CYCLES);
    end

    // one carrier absent, one sparse: their turns end after 256 x SILENCE cycles
    stream_random_tags = 1'b0;
    for (int c = 0; c < 8; c++) begin
      stream_amplitude[c] = 100 * (c + 1);
      values[c] = -(c + 1);
    end
    stream_present[5] = 1'b0;
    stream_sparse[6] = 40;
    set_gains(values);
    run_estimate(20, ESTIMATE_CYCLES + 2 * 256 * 20);
    checks++;
    if (estimate_count[5] != 0 || estimate_count[6] == 256 || estimate_cycles > 7 * 2100 + 2 * 20 * 256) begin
      fail($sformatf("estimate with a silent carrier took %0d cycles", estimate_cycles));
    end

    // a carrier whose samples pause for longer than SILENCE still completes its
    // turn; SILENCE 0 takes no sample
    stream_present[5] = 1'b1;
    stream_sparse[6] = 2;
    run_estimate(20, ESTIMATE_CYCLES + 3 * 2048);
    checks++;
    if (estimate_count[6] != 256) begin
      fail("a sparse carrier did not complete its turn");
    end
    stream_sparse[6] = 0;
    run_estimate(0, 30);
    checks++;
    if (estimate_cycles != 1 + 8 * 2) begin
      fail($sformatf("estimate with SILENCE 0 took %0d cycles", estimate_cycles));
    end

    // an ESTIMATE while one runs is ignored
    begin_estimate(1024);
    repeat (500) @(negedge clk);
    reg_write(6'h00, 32'h8);
    finish_estimate(cycle - 520, ESTIMATE_CYCLES + 200);

    // a reset stops it
    reg_write(6'h00, 32'h8);
    repeat (100) @(negedge clk);
    apply_reset(4);
    expect_read(6'h00, 32'h0);
    for (int c = 0; c < 8; c++) begin
      expect_read(6'(8 + c), 32'h0);
    end
    stream_present[5] = 1'b1;
    stream_sparse[6] = 0;
    stream_on = 1'b0;
    drain_pipeline();
  endtask

  task automatic send_frames(input int carrier, input int count);
    for (int f = 0; f < count; f++) begin
      @(negedge clk);
      frame_done = 1'b1;
      frame_carrier = 3'(carrier);
      @(negedge clk);
      frame_done = 1'b0;
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int guard;
    guard = 0;
    do begin
      reg_read(6'h00, data);
      guard++;
    end while (data[0] && guard < 2000);
    if (data[0]) begin
      fail("dwell does not end");
    end
  endtask

  task automatic check_sequence(input longint write_cycle, input int used, input bit short_expected);
    checks++;
    if (start_pulses.size() != 1 || stop_pulses.size() != 1 || peak_pulses.size() != 1) begin
      fail($sformatf("pulse counts start %0d stop %0d peak %0d", start_pulses.size(), stop_pulses.size(), peak_pulses.size()));
      return;
    end
    if (start_pulses[0] != write_cycle + 11) begin
      fail($sformatf("dwell_start %0d cycles after the write", start_pulses[0] - write_cycle));
    end
    if (used >= 0 && stop_pulses[0] - start_pulses[0] != used) begin
      fail($sformatf("dwell_stop %0d cycles after dwell_start, expected %0d", stop_pulses[0] - start_pulses[0], used));
    end
    if (peak_pulses[0] < stop_pulses[0] + 5) begin
      fail("peak_start too early");
    end
    if (dwell_short != short_expected) begin
      fail("short flag");
    end
    expect_read(6'h1A, 32'(stop_pulses[0] - start_pulses[0]));
    start_pulses.delete();
    stop_pulses.delete();
    peak_pulses.delete();
  endtask

  task automatic start_dwell(input int m, output longint write_cycle);
    cfg_request(1'b1, 6'h00, (32'(m) << 1) | 32'h1);
    write_cycle = cycle;
    cfg_idle();
  endtask

  task automatic wait_dwell_start(input longint write_cycle);
    while (cycle <= write_cycle + 11) begin
      @(negedge clk);
    end
  endtask

  task automatic test_dwell();
    longint write_cycle;
    longint abort_cycle;
    longint frames_before;
    logic [31:0] data;
    $display("test dwell control");
    start_pulses.delete();
    stop_pulses.delete();
    peak_pulses.delete();
    reg_read(6'h18, data);
    frames_before = data;

    // every carrier reaches its target, samples flow through the mode change
    stream_on = 1'b1;
    stream_random_tags = 1'b1;
    stream_corner_percent = 5;
    reg_write(6'h01, 32'd3);
    reg_write(6'h02, 32'd100000);
    reg_write(6'h00, 32'd0);
    repeat (20) @(negedge clk);
    read_results.delete();
    cfg_request(1'b1, 6'h00, (32'd2 << 1) | 32'h1);
    write_cycle = cycle;
    cfg_request(1'b0, 6'h00, '0);
    cfg_request(1'b0, 6'h00, '0);
    cfg_idle();
    in_dwell = 1'b1;
    dwell_start_cycle = write_cycle + 11;
    repeat (4) @(negedge clk);
    checks++;
    if (read_results.size() != 2 || read_results[0] != 32'h21 || read_results[1] != 32'h21) begin
      fail("STATUS right after DWELL_START");
    end
    expect_read(6'h00, 32'h21);
    // a second start and a mode write during the dwell are ignored
    reg_write(6'h00, 32'h3);
    expect_read(6'h00, 32'h21);
    for (int c = 0; c < 8; c++) begin
      send_frames(c, 2);
    end
    lanes_idle = 1'b0;
    for (int c = 7; c >= 0; c--) begin
      send_frames(c, 1);
    end
    // a frame that completes after the stop still counts
    repeat (20) @(negedge clk);
    send_frames(4, 1);
    repeat (30) @(negedge clk);
    checks++;
    if (peak_pulses.size() != 0) begin
      fail("peak_start while lanes busy");
    end
    lanes_idle = 1'b1;
    wait_idle();
    in_dwell = 1'b0;
    check_sequence(write_cycle, -1, 1'b0);
    for (int c = 0; c < 8; c++) begin
      expect_read(6'(8'h10 + c), (c == 4) ? 32'd4 : 32'd3);
    end
    expect_read(6'h18, 32'(frames_before + 25));
    checks++;
    if (mode_checked < 100) begin
      fail("too few samples checked after the mode change");
    end

    // the cycle limit ends a dwell with a carrier short of frames
    reg_write(6'h02, 32'd500);
    start_dwell(1, write_cycle);
    wait_dwell_start(write_cycle);
    for (int c = 0; c < 7; c++) begin
      send_frames(c, 3);
    end
    wait_idle();
    check_sequence(write_cycle, 500, 1'b1);
    expect_read(6'h17, 32'd0);
    expect_read(6'h10, 32'd3);
    expect_read(6'h00, 32'h10);

    // a target of 0 acts as 1, a limit of 0 acts as 1
    reg_write(6'h01, 32'd0);
    reg_write(6'h02, 32'd0);
    start_dwell(0, write_cycle);
    wait_idle();
    check_sequence(write_cycle, 1, 1'b1);
    reg_write(6'h02, 32'd1000);
    start_dwell(0, write_cycle);
    wait_dwell_start(write_cycle);
    for (int c = 0; c < 8; c++) begin
      send_frames(c, 1);
    end
    wait_idle();
    check_sequence(write_cycle, -1, 1'b0);

    // ABORT ends a dwell early
    reg_write(6'h01, 32'd4096);
    reg_write(6'h02, 32'hFFFF_FFFF);
    start_dwell(2, write_cycle);
    repeat (300) @(negedge clk);
    cfg_request(1'b1, 6'h00, 32'h10 | (32'd2 << 1));
    abort_cycle = cycle;
    cfg_idle();
    wait_idle();
    check_sequence(write_cycle, int'(abort_cycle + 3 - (write_cycle + 11)), 1'b1);

    // ABORT during the settle wait ends the dwell in its first cycle
    start_dwell(0, write_cycle);
    @(negedge clk);
    cfg_request(1'b1, 6'h00, 32'h10);
    cfg_idle();
    wait_idle();
    check_sequence(write_cycle, 1, 1'b1);

    // ABORT with no dwell is ignored
    reg_write(6'h00, 32'h10);
    repeat (20) @(negedge clk);
    checks++;
    if (stop_pulses.size() != 0 || dwell_busy) begin
      fail("abort without a dwell acted");
    end

    // a reset in the middle of a dwell
    reg_write(6'h02, 32'd100000);
    start_dwell(1, write_cycle);
    repeat (50) @(negedge clk);
    apply_reset(4);
    expect_read(6'h00, 32'h0);
    expect_read(6'h1A, 32'h0);
    start_pulses.delete();
    stop_pulses.delete();
    peak_pulses.delete();
    stream_on = 1'b0;
    drain_pipeline();
  endtask

  task automatic test_counters();
    longint sent_stalls;
    longint sent_frames;
    logic [31:0] data;
    $display("test counters and grid");
    apply_reset(4);
    sent_stalls = 0;
    sent_frames = 0;
    for (int l = 0; l < 2; l++) begin
      tick_cycles[l].delete();
    end
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      stall = LANES'($urandom);
      frame_done = ($urandom_range(9) == 0);
      frame_carrier = 3'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        sent_stalls += stall[lane];
      end
      sent_frames += frame_done;
    end
    @(negedge clk);
    stall = '0;
    frame_done = 1'b0;
    expect_read(6'h19, 32'(sent_stalls));
    expect_read(6'h18, 32'(sent_frames));

    // grid: lane 0 every 1100 cycles, lane 1 offset
    checks++;
    for (int t = 1; t < tick_cycles[0].size(); t++) begin
      if (tick_cycles[0][t] - tick_cycles[0][t - 1] != FRAME_GRID) begin
        fail("lane 0 grid period");
      end
    end
    if (LANES > 1) begin
      for (int t = 0; t < tick_cycles[1].size(); t++) begin
        if ((tick_cycles[1][t] - tick_cycles[0][0]) % FRAME_GRID != 550) begin
          fail("lane 1 grid offset 550");
        end
      end
      reg_write(6'h04, 32'd1200);
      repeat (10) @(negedge clk);
      tick_cycles[0].delete();
      tick_cycles[1].delete();
      repeat (2300) @(negedge clk);
      if (tick_cycles[1].size() < 2) begin
        fail("lane 1 grid offset 1200 tick count");
      end
      for (int t = 0; t < tick_cycles[1].size(); t++) begin
        if ((tick_cycles[1][t] - tick_cycles[0][0] + FRAME_GRID) % FRAME_GRID != 100) begin
          fail("lane 1 grid offset 1200");
        end
      end
      reg_write(6'h04, 32'd0);
      repeat (10) @(negedge clk);
      tick_cycles[0].delete();
      tick_cycles[1].delete();
      repeat (2300) @(negedge clk);
      if (tick_cycles[0].size() < 2 || tick_cycles[1].size() != tick_cycles[0].size()) begin
        fail("lane 1 grid offset 0 tick count");
      end else begin
        for (int t = 0; t < tick_cycles[0].size(); t++) begin
          if (tick_cycles[0][t] != tick_cycles[1][t]) begin
            fail("lane 1 grid offset 0");
          end
        end
      end
    end
  endtask

  // MAIN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    test_registers();
    test_nonlinear();
    test_taps();
    test_estimate();
    test_dwell();
    test_counters();

    $display("checks %0d, nonlinear samples %0d, tap samples %0d and %0d, errors %0d", checks, nl_seen, tap_seen[0], tap_seen[1], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 2000000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
