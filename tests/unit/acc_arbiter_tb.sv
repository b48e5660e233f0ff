// Unit bench of the accumulator's bank arbiter: grants, the turn kept per bank and the grant of the next cycle.
`timescale 1ns/1ps

module acc_arbiter_tb;

  localparam real HALF_PERIOD = 3.846;
  localparam int CYCLES = 20000;

  // DUT SIGNALS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       slot_bank = 1'b0;
  logic       clear_busy = 1'b1;
  logic [1:0] lane_request = '0;
  logic [1:0] peak_request = '0;
  logic [1:0] next_request = '0;
  logic [1:0] lane_grant;
  logic       peak_grant;
  logic [1:0] next_grant;

  acc_bank_arbiter #(
    .LANES(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .slot_bank(slot_bank),
    .clear_busy(clear_busy),
    .lane_request(lane_request),
    .peak_request(peak_request),
    .next_request(next_request),
    .lane_grant(lane_grant),
    .peak_grant(peak_grant),
    .next_grant(next_grant)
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
  // Lane 1 wins the next conflict on a bank when its bit is set. After reset
  // lane 0 wins first, and each conflict hands the next one to its loser.
  logic [1:0] lane1_turn;

  function automatic logic [1:0] expected_grant(input logic [1:0] request, input logic bank, input logic clearing);
    if (clearing) begin
      return 2'b00;
    end
    if (request == 2'b11) begin
      return lane1_turn[bank] ? 2'b10 : 2'b01;
    end
    return request;
  endfunction

  // STIMULUS
  // The bank alternates every cycle, as the accumulator's phase does. The
  // lane requests of a cycle are the next requests of the cycle before,
  // which is what the queues announce.
  int unsigned seed;
  int          request_percent;
  int          conflicts [2];
  int          forecasts;
  int          forecast_conflicts;
  int          peak_grants;
  logic [1:0]  forecast;
  logic        forecast_valid;

  task automatic drive_cycle(input bit in_reset);
    @(posedge clk);
    #1;
    slot_bank = !slot_bank;
    lane_request = in_reset ? 2'b00 : next_request;
    next_request[0] = ($urandom_range(0, 99) < request_percent);
    next_request[1] = ($urandom_range(0, 99) < request_percent);
    peak_request = 2'($urandom_range(0, 3));
    if (!in_reset && clear_busy && $urandom_range(0, 15) == 0) begin
      clear_busy = 1'b0;
    end
  endtask

  task automatic check_cycle(input int cycle);
    logic [1:0] grant;
    logic       peak;
    grant = expected_grant(lane_request, slot_bank, clear_busy);
    peak = !clear_busy && peak_request[slot_bank] && (lane_request == 2'b00);
    if (lane_grant !== grant) begin
      fail($sformatf("cycle %0d bank %0d: lane_grant %b, expected %b (requests %b, lane 1's turn %b)",
                     cycle, slot_bank, lane_grant, grant, lane_request, lane1_turn[slot_bank]));
    end
    if (peak_grant !== peak) begin
      fail($sformatf("cycle %0d bank %0d: peak_grant %b, expected %b", cycle, slot_bank, peak_grant, peak));
    end
    if (forecast_valid && !clear_busy && lane_grant !== forecast) begin
      fail($sformatf("cycle %0d bank %0d: next_grant of the cycle before %b, grant %b (requests %b)",
                     cycle, slot_bank, forecast, lane_grant, lane_request));
    end
    if (forecast_valid && !clear_busy) begin
      forecasts++;
      if (lane_request == 2'b11) begin
        forecast_conflicts++;
      end
    end
    if (!clear_busy && lane_request == 2'b11) begin
      conflicts[slot_bank]++;
      lane1_turn[slot_bank] = !lane1_turn[slot_bank];
    end
    if (peak) begin
      peak_grants++;
    end
    forecast = next_grant;
    forecast_valid = 1'b1;
  endtask

  // A reset of 4 cycles, then a short clear, then random traffic.
  task automatic reset_and_run(input int cycles);
    rst_n = 1'b0;
    clear_busy = 1'b1;
    forecast_valid = 1'b0;
    repeat (4) begin
      drive_cycle(1'b1);
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    lane1_turn = 2'b00;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 2000 == 0) begin
        request_percent = (cycle % 4000 == 0) ? 90 : 50;
      end
      #4;
      check_cycle(cycle);
      drive_cycle(1'b0);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    conflicts[0] = 0;
    conflicts[1] = 0;
    forecasts = 0;
    forecast_conflicts = 0;
    peak_grants = 0;
    request_percent = 90;

    reset_and_run(CYCLES / 2);
    reset_and_run(CYCLES / 2);

    if (conflicts[0] < 100 || conflicts[1] < 100 || forecast_conflicts < 100 || peak_grants < 100) begin
      fail($sformatf("too little traffic: conflicts %0d and %0d, forecast conflicts %0d, peak grants %0d",
                     conflicts[0], conflicts[1], forecast_conflicts, peak_grants));
    end
    $display("acc_arbiter: seed %0d, %0d cycles, conflicts %0d on bank 0 and %0d on bank 1, %0d next grants checked",
             seed, CYCLES, conflicts[0], conflicts[1], forecasts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
