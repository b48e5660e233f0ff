// Unit bench of the table arbiter: random reads and writes of seven clients on the result table and the peak list.
`timescale 1ns/1ps

module table_arbiter_tb;

  localparam real HALF_PERIOD = 3.846;
  localparam int CLIENTS = 7;
  localparam int LOCKING_CLIENT = 5;
  localparam int CLEAR_CYCLES = 256;
  localparam int READ_LATENCY = 3;

  // DUT SIGNALS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [CLIENTS-1:0]    req = '0;
  logic [CLIENTS-1:0]    mem = '0;
  logic [CLIENTS-1:0]    write = '0;
  logic [CLIENTS-1:0]    lock = '0;
  logic [CLIENTS*8-1:0]  addr = '0;
  logic [CLIENTS*32-1:0] wdata = '0;
  logic [CLIENTS-1:0]    gnt;
  logic [CLIENTS-1:0]    rvalid;
  logic [CLIENTS*32-1:0] rdata;
  logic                  clearing;

  table_arbiter #(
    .CLIENTS(CLIENTS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .req(req),
    .mem(mem),
    .write(write),
    .lock(lock),
    .addr(addr),
    .wdata(wdata),
    .gnt(gnt),
    .rvalid(rvalid),
    .rdata(rdata),
    .clearing(clearing)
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
  // Both memories read 0 after the clearing. Each memory grants its
  // requesters in round-robin order, the client granted last going last, and
  // a client whose last grant was locked is served first in the next cycle.
  // A read returns the word as it stands at its grant, 3 cycles later, and
  // only a read raises rvalid.
  logic [31:0]        contents [2][256];
  int                 last_client [2];
  bit                 last_locked [2];
  bit                 return_due [READ_LATENCY+1][CLIENTS];
  logic [31:0]        return_word [READ_LATENCY+1][CLIENTS];
  string              granted_access [READ_LATENCY+1][CLIENTS];
  int                 cycle;
  int                 since_reset;
  int                 reads [2];
  int                 writes [2];
  int                 locked_pairs;

  task automatic reference_reset();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 256; a++) begin
        contents[m][a] = '0;
      end
      last_client[m] = 0;
      last_locked[m] = 1'b0;
    end
    for (int d = 0; d <= READ_LATENCY; d++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        return_due[d][c] = 1'b0;
        granted_access[d][c] = "no access";
      end
    end
  endtask

  function automatic int expected_pick(input int m);
    if (last_locked[m] && req[last_client[m]] && mem[last_client[m]] == m[0]) begin
      return last_client[m];
    end
    for (int k = 1; k <= CLIENTS; k++) begin
      int c;
      c = (last_client[m] + k) % CLIENTS;
      if (req[c] && mem[c] == m[0]) begin
        return c;
      end
    end
    return -1;
  endfunction

  task automatic check_cycle();
    logic [CLIENTS-1:0] grant_expected;
    int                 pick [2];

    // returns due in this cycle
    for (int c = 0; c < CLIENTS; c++) begin
      if (rvalid[c] !== return_due[0][c]) begin
        fail($sformatf("cycle %0d: client %0d rvalid %b, expected %b (granted %0d cycles before: %s)", cycle, c,
                       rvalid[c], return_due[0][c], READ_LATENCY, granted_access[0][c]));
      end
      if (rdata[c*32 +: 32] !== (return_due[0][c] ? return_word[0][c] : 32'd0)) begin
        fail($sformatf("cycle %0d: client %0d rdata %h, expected %h", cycle, c, rdata[c*32 +: 32],
                       return_due[0][c] ? return_word[0][c] : 32'd0));
      end
    end

    if (clearing !== (since_reset < CLEAR_CYCLES)) begin
      fail($sformatf("cycle %0d, %0d after reset: clearing %b", cycle, since_reset, clearing));
    end

    // grants
    grant_expected = '0;
    for (int m = 0; m < 2; m++) begin
      pick[m] = clearing ? -1 : expected_pick(m);
      if (pick[m] >= 0) begin
        grant_expected[pick[m]] = 1'b1;
      end
    end
    if (gnt !== grant_expected) begin
      fail($sformatf("cycle %0d: gnt %b, expected %b (req %b mem %b)", cycle, gnt, grant_expected, req, mem));
    end

    // pipeline of returns
    for (int d = 0; d < READ_LATENCY; d++) begin
      return_due[d] = return_due[d+1];
      return_word[d] = return_word[d+1];
      granted_access[d] = granted_access[d+1];
    end
    for (int c = 0; c < CLIENTS; c++) begin
      return_due[READ_LATENCY-1][c] = 1'b0;
      granted_access[READ_LATENCY-1][c] = "no access";
    end

    // accesses in grant order
    for (int m = 0; m < 2; m++) begin
      if (pick[m] >= 0) begin
        int c;
        logic [7:0] a;
        c = pick[m];
        a = addr[c*8 +: 8];
        granted_access[READ_LATENCY-1][c] = $sformatf("%s of word %0d of the %s", write[c] ? "write" : "read", a,
                                                      m == 0 ? "result table" : "peak list");
        if (write[c]) begin
          contents[m][a] = wdata[c*32 +: 32];
          writes[m]++;
        end else begin
          return_due[READ_LATENCY-1][c] = 1'b1;
          return_word[READ_LATENCY-1][c] = contents[m][a];
          reads[m]++;
        end
        last_client[m] = c;
        last_locked[m] = lock[c];
      end else begin
        last_locked[m] = 1'b0;
      end
    end
  endtask

  // CLIENTS
  // A request holds until its grant. The locking client reads two
  // neighbouring words, the first under the lock, as the record emitter does.
  int unsigned seed;
  int          request_percent;

  task automatic drive_clients(input logic [CLIENTS-1:0] granted);
    for (int c = 0; c < CLIENTS; c++) begin
      if (granted[c] || !req[c]) begin
        if (c == LOCKING_CLIENT && granted[c] && lock[c]) begin
          addr[c*8 +: 8] = addr[c*8 +: 8] + 8'd1;
          lock[c] = 1'b0;
        end else if ($urandom_range(0, 99) < request_percent) begin
          req[c] = 1'b1;
          mem[c] = 1'($urandom_range(0, 1));
          write[c] = 1'($urandom_range(0, 1));
          addr[c*8 +: 8] = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 15));
          wdata[c*32 +: 32] = $urandom;
          lock[c] = 1'b0;
          if (c == LOCKING_CLIENT && !write[c] && $urandom_range(0, 1) == 0) begin
            lock[c] = 1'b1;
            addr[c*8 +: 8] = {addr[c*8+1 +: 7], 1'b0};
            locked_pairs++;
          end
        end else begin
          req[c] = 1'b0;
          lock[c] = 1'b0;
        end
      end
    end
  endtask

  task automatic run(input int cycles);
    logic [CLIENTS-1:0] granted;
    for (int n = 0; n < cycles; n++) begin
      if (n % 1000 == 0) begin
        request_percent = (n % 2000 == 0) ? 80 : 20;
      end
      #4;
      granted = gnt;
      check_cycle();
      @(posedge clk);
      #1;
      cycle++;
      since_reset++;
      drive_clients(granted);
    end
  endtask

  // Core reset with reads in flight: the returns are abandoned, and the
  // clearing then takes 256 cycles with no grant.
  task automatic core_reset();
    #2;
    rst_n = 1'b0;
    req = '0;
    lock = '0;
    #1;
    if (rvalid !== '0 || !clearing) begin
      fail($sformatf("in reset: rvalid %b clearing %b", rvalid, clearing));
    end
    repeat (4) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    reference_reset();
    since_reset = 0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    reads = '{0, 0};
    writes = '{0, 0};
    locked_pairs = 0;
    request_percent = 50;

    repeat (3) begin
      @(posedge clk);
    end
    core_reset();
    run(8000);
    core_reset();
    run(8000);

    if (reads[0] < 1000 || reads[1] < 1000 || writes[0] < 1000 || writes[1] < 1000 || locked_pairs < 100) begin
      fail($sformatf("too little traffic: reads %0d and %0d, writes %0d and %0d, locked pairs %0d",
                     reads[0], reads[1], writes[0], writes[1], locked_pairs));
    end
    $display("table_arbiter: seed %0d, result table %0d reads and %0d writes, peak list %0d reads and %0d writes, %0d locked pairs",
             seed, reads[0], writes[0], reads[1], writes[1], locked_pairs);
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
