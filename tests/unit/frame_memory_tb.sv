// Unit bench of the 256x64 frame memory: random single-port accesses with the read data checked in both clock phases.
`timescale 1ns/1ps

module frame_memory_tb;

  localparam real HALF_PERIOD = 3.846;
  localparam int CYCLES = 20000;

  // DUT SIGNALS
  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  sram_256x64 dut (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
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
  // The memory takes an access at the rising edge of clk while enable is
  // high. A read's word appears after that edge and stays until the edge of
  // the next read, and a write leaves the read data as they were.
  logic [63:0] contents [256];
  logic [63:0] read_word;
  bit          read_done = 1'b0;
  int          cycle = 0;
  int          reads = 0;
  int          writes = 0;
  int          back_to_back = 0;
  bit          last_was_read = 1'b0;

  task automatic take_edge();
    if (enable && write) begin
      contents[addr] = wdata;
      writes++;
      last_was_read = 1'b0;
    end else if (enable) begin
      read_word = contents[addr];
      read_done = 1'b1;
      reads++;
      back_to_back += int'(last_was_read);
      last_was_read = 1'b1;
    end else begin
      last_was_read = 1'b0;
    end
  endtask

  task automatic check_phase(input string phase);
    if (read_done && rdata !== read_word) begin
      fail($sformatf("cycle %0d, %s phase: rdata %h, expected %h, the word of the last read", cycle, phase, rdata,
                     read_word));
    end
  endtask

  // STIMULUS
  // Inputs change 1 ns after the rising edge. The read data are checked
  // 0.5 ns after the rising edge and 1 ns after the falling edge.
  int unsigned seed;

  task automatic next_cycle();
    @(posedge clk);
    take_edge();
    #0.5;
    check_phase("high");
    #0.5;
    cycle++;
  endtask

  task automatic low_phase_check();
    #(HALF_PERIOD);
    check_phase("low");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    @(posedge clk);
    #1;

    // every word written
    for (int a = 0; a < 256; a++) begin
      enable = 1'b1;
      write = 1'b1;
      addr = 8'(a);
      wdata = {$urandom, $urandom};
      fork
        low_phase_check();
        next_cycle();
      join
    end

    // random accesses, reads in runs as well as alone
    for (int n = 0; n < CYCLES; n++) begin
      int kind;
      kind = $urandom_range(0, 9);
      enable = (kind < 8);
      write = (kind < 3);
      addr = 8'($urandom);
      wdata = {$urandom, $urandom};
      fork
        low_phase_check();
        next_cycle();
      join
    end

    if (reads < 1000 || back_to_back < 1000) begin
      fail($sformatf("too few reads: %0d, %0d of them right after a read", reads, back_to_back));
    end
    $display("frame_memory: seed %0d, %0d writes, %0d reads, %0d of them right after a read", seed, writes, reads,
             back_to_back);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
