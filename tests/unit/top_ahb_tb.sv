// Unit bench of the AHB-Lite slave and the crossing under resets.
`timescale 1ns/1ps

module top_ahb_tb;

  typedef enum int {
    OKAY_DONE,
    ERROR_DONE,
    ABORTED
  } outcome_t;

  // CLOCKS
  real  clk_half_ns = 3.846;
  real  phase_ns = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    int phase_ps;
    if ($value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ns = phase_ps / 1000.0;
    end
    #(phase_ns);
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    forever #10.0 hclk = ~hclk;
  end

  // RESETS AND BUS
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n;
  logic        ahb_rst_n;
  logic [3:0]  slice_rst_n;
  logic        released;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        cross_open;
  logic        cross_close;
  logic [13:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_core_ready;
  logic [31:0] cross_rdata;
  logic        bus_valid;
  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_result;

  // DESIGN UNDER TEST
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ahb_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(1'b0),
    .rst_n_out(ahb_rst_n)
  );

  reset_pipeline #(
    .SLICES(4)
  ) u_slice_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .released(released)
  );

  ahb_slave u_slave (
    .hclk(hclk),
    .hrst_n(ahb_rst_n),
    .hresetn(hresetn),
    .ahb_hsel(hsel),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp(hresp),
    .ahb_hrdata(hrdata),
    .cross_open(cross_open),
    .cross_close(cross_close),
    .cross_addr(cross_addr),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_core_ready(cross_core_ready),
    .cross_rdata(cross_rdata)
  );

  ahb_crossing u_crossing (
    .hclk(hclk),
    .hrst_n(ahb_rst_n),
    .h_open(cross_open),
    .h_close(cross_close),
    .h_addr(cross_addr),
    .h_write(cross_write),
    .h_wdata(cross_wdata),
    .h_ack(cross_ack),
    .h_core_ready(cross_core_ready),
    .h_rdata(cross_rdata),
    .clk(clk),
    .crst_n(core_rst_n),
    .c_released(released),
    .c_valid(bus_valid),
    .c_write(bus_write),
    .c_addr(bus_addr),
    .c_wdata(bus_wdata),
    .c_done(bus_done),
    .c_result(bus_result)
  );

  // CORE TARGET MODEL
  // Sixteen registers with distinct reset values; each access lands after a
  // random delay and is logged with its time.
  logic [31:0] target [16];
  int          countdown;
  logic        target_busy;
  logic [3:0]  target_index;
  logic        target_write;
  logic [31:0] target_wdata;

  realtime     log_time [$];
  logic        log_write [$];
  logic [3:0]  log_index [$];
  logic [31:0] log_data [$];

  function automatic logic [31:0] reset_value(input int index);
    return 32'hA000_0000 + index;
  endfunction

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int r = 0; r < 16; r++) begin
        target[r] <= reset_value(r);
      end
      target_busy <= 1'b0;
      bus_done <= 1'b0;
      bus_result <= '0;
    end else begin
      bus_done <= 1'b0;
      if (bus_valid) begin
        if (target_busy) begin
          $error("request while the target is busy");
        end
        target_busy <= 1'b1;
        target_index <= bus_addr[3:0] - 4'd3;
        target_write <= bus_write;
        target_wdata <= bus_wdata;
        countdown <= $urandom_range(0, 5);
      end else if (target_busy) begin
        if (countdown == 0) begin
          if (target_write) begin
            target[target_index] <= target_wdata;
          end
          bus_result <= target_write ? 32'd0 : target[target_index];
          bus_done <= 1'b1;
          target_busy <= 1'b0;
          log_time.push_back($realtime);
          log_write.push_back(target_write);
          log_index.push_back(target_index);
          log_data.push_back(target_write ? target_wdata : target[target_index]);
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  // MASTER
  int    errors = 0;
  int    fewest_waits = 1000;
  int    most_waits = 0;
  string trial_name = "plain";

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s: %s", $realtime, trial_name, text);
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'd0;
  endtask

  // One single transfer. Ends ABORTED when hresetn is seen low.
  task automatic transfer(
    input  bit          write,
    input  logic [15:0] addr,
    input  logic [31:0] data,
    input  logic [2:0]  size,
    output outcome_t    outcome,
    output logic [31:0] rdata
  );
    int guard;
    outcome = ABORTED;
    rdata = '0;
    #1;
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = addr;
    hwrite = write;
    hsize = size;

    // address phase
    guard = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #1;
        bus_idle();
        return;
      end
      if (hreadyout) begin
        break;
      end
      guard++;
      if (guard > 200) begin
        fail("address phase never accepted");
        return;
      end
    end

    // data phase
    #1;
    bus_idle();
    hwdata = data;
    guard = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        return;
      end
      if (hresp && !hreadyout) begin
        @(posedge hclk);
        if (!hresetn) begin
          return;
        end
        if (!(hresp && hreadyout)) begin
          fail("ERROR response not two cycles");
        end
        outcome = ERROR_DONE;
        return;
      end
      if (hreadyout) begin
        if (hresp) begin
          fail("ERROR response without its first cycle");
        end
        if (guard + 1 < fewest_waits) begin
          fewest_waits = guard + 1;
        end
        if (guard + 1 > most_waits) begin
          most_waits = guard + 1;
        end
        if (write && hrdata != 32'd0) begin
          fail("read data on a write");
        end
        outcome = OKAY_DONE;
        rdata = hrdata;
        return;
      end
      if (hrdata != 32'd0) begin
        fail("read data during wait states");
      end
      guard++;
      if (guard > 40) begin
        fail("more than 40 wait states");
        return;
      end
    end
  endtask

  function automatic logic [15:0] reg_addr(input int index);
    return 16'h000C + 16'(index) * 16'd4;
  endfunction

  task automatic expect_okay_write(input int index, input logic [31:0] data);
    outcome_t    outcome;
    logic [31:0] rdata;
    transfer(1'b1, reg_addr(index), data, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) begin
      fail($sformatf("write to register %0d ended %s", index, outcome.name()));
    end
  endtask

  task automatic expect_read(input int index, input logic [31:0] value);
    outcome_t    outcome;
    logic [31:0] rdata;
    transfer(1'b0, reg_addr(index), 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) begin
      fail($sformatf("read of register %0d ended %s", index, outcome.name()));
    end else if (rdata !== value) begin
      fail($sformatf("register %0d read %h, expected %h", index, rdata, value));
    end
  endtask

  task automatic expect_read_either(input int index, input logic [31:0] value, input logic [31:0] other);
    outcome_t    outcome;
    logic [31:0] rdata;
    transfer(1'b0, reg_addr(index), 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) begin
      fail($sformatf("read of register %0d ended %s", index, outcome.name()));
    end else if (rdata !== value && rdata !== other) begin
      fail($sformatf("register %0d read %h, expected %h or %h", index, rdata, value, other));
    end
  endtask

  // Reads until OKAY; ERROR is allowed while the core leaves reset.
  task automatic read_after_core_reset(input int index, input logic [31:0] value);
    outcome_t    outcome;
    logic [31:0] rdata;
    int          tries;
    tries = 0;
    forever begin
      transfer(1'b0, reg_addr(index), 32'd0, 3'd2, outcome, rdata);
      if (outcome == OKAY_DONE) begin
        if (rdata !== value) begin
          fail($sformatf("register %0d read %h after core reset, expected %h", index, rdata, value));
        end
        return;
      end
      tries++;
      if (tries > 10) begin
        fail("core never ready after reset");
        return;
      end
    end
  endtask

  // LOG CHECKS
  task automatic clear_log();
    log_time.delete();
    log_write.delete();
    log_index.delete();
    log_data.delete();
  endtask

  // Every logged access must belong to a transfer of the trial, and the
  // first-transfer write may appear at most once.
  task automatic check_log(
    input int          index,
    input bit          first_write,
    input logic [31:0] first_data,
    input realtime     quiet_from,
    input realtime     quiet_to
  );
    int first_count;
    first_count = 0;
    for (int e = 0; e < log_time.size(); e++) begin
      if (log_index[e] != index[3:0]) begin
        fail($sformatf("access to register %0d without a transfer", log_index[e]));
      end
      if (log_time[e] > quiet_from && log_time[e] < quiet_to) begin
        fail($sformatf("access at %0t, after the core reset and before the next transfer", log_time[e]));
      end
      if (first_write && log_write[e] && log_data[e] == first_data) begin
        first_count++;
      end
    end
    if (first_count > 1) begin
      fail("one write landed twice");
    end
  endtask

  // TRIALS
  int trials = 0;
  int okay_count = 0;
  int error_count = 0;
  int abort_count = 0;

  task automatic count(input outcome_t outcome);
    case (outcome)
      OKAY_DONE: okay_count++;
      ERROR_DONE: error_count++;
      default: abort_count++;
    endcase
  endtask

  // hresetn for 2 hclk cycles, k cycles into a transfer
  task automatic trial_ahb_reset(input bit write, input int k, input real offset_ns);
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] first_data;
    logic [31:0] next_data;
    int          index;
    index = $urandom_range(0, 7);
    old_value = $urandom;
    first_data = $urandom;
    next_data = $urandom;
    trial_name = $sformatf("hresetn write %0d k %0d offset %0.1f", write, k, offset_ns);
    expect_okay_write(index, old_value);
    clear_log();
    fork
      transfer(write, reg_addr(index), first_data, 3'd2, outcome, rdata);
      begin
        repeat (k + 1) @(posedge hclk);
        #(offset_ns);
        hresetn = 1'b0;
        #40.0;
        hresetn = 1'b1;
      end
    join
    count(outcome);
    if (outcome == OKAY_DONE && !write && rdata !== old_value) begin
      fail("read before hresetn returned wrong data");
    end
    if (outcome == ERROR_DONE) begin
      fail("ERROR without a reason");
    end

    // first cycle after the reset ends: the register holds the old or the
    // new value, whole, since a write that the core side copied completes
    // before the next request is taken
    expect_read_either(index, old_value, write ? first_data : old_value);
    expect_okay_write(index, next_data);
    expect_read(index, next_data);
    check_log(index, write, first_data, 0.0, 0.0);
    trials++;
  endtask

  // rst_n for 4 clk cycles, k cycles into a transfer
  task automatic trial_core_reset(input bit write, input int k, input real offset_ns, input bit both);
    outcome_t    outcome;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] first_data;
    logic [31:0] next_data;
    realtime     reset_time;
    realtime     next_time;
    int          index;
    index = $urandom_range(0, 7);
    old_value = $urandom;
    first_data = $urandom;
    next_data = $urandom;
    trial_name = $sformatf("rst_n both %0d write %0d k %0d offset %0.1f", both, write, k, offset_ns);
    expect_okay_write(index, old_value);
    clear_log();
    fork
      transfer(write, reg_addr(index), first_data, 3'd2, outcome, rdata);
      begin
        repeat (k + 1) @(posedge hclk);
        #(offset_ns);
        reset_time = $realtime;
        rst_n = 1'b0;
        if (both) begin
          hresetn = 1'b0;
          #40.0;
          hresetn = 1'b1;
        end else begin
          #(8.0 * clk_half_ns);
        end
        rst_n = 1'b1;
      end
    join
    count(outcome);
    if (outcome == ABORTED && !both) begin
      fail("transfer lost under a core reset");
    end
    if (outcome == OKAY_DONE && !write && rdata !== old_value) begin
      fail($sformatf("read across a core reset returned %h, expected %h", rdata, old_value));
    end

    // first cycle after the reset ends
    next_time = $realtime;
    read_after_core_reset(index, reset_value(index));
    expect_okay_write(index, next_data);
    expect_read(index, next_data);
    check_log(index, write, first_data, reset_time, next_time);
    trials++;
  endtask

  // PLAIN CHECKS
  task automatic plain_checks();
    outcome_t    outcome;
    logic [31:0] rdata;

    // IDLE and BUSY get zero-wait OKAY
    #1;
    hsel = 1'b1;
    htrans = 2'd0;
    haddr = 16'h0010;
    @(posedge hclk);
    #1;
    htrans = 2'd1;
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      fail("IDLE not answered with zero-wait OKAY");
    end
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      fail("BUSY not answered with zero-wait OKAY");
    end
    #1;
    bus_idle();
    clear_log();

    // refused transfers
    transfer(1'b1, 16'h000C, 32'h1234_5678, 3'd1, outcome, rdata);
    if (outcome != ERROR_DONE) fail("halfword write not refused");
    transfer(1'b0, 16'h000E, 32'd0, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("unaligned read not refused");
    transfer(1'b0, 16'h0068, 32'd0, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("0x0068 not refused");
    transfer(1'b1, 16'h00A0, 32'd5, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("0x00A0 not refused");
    transfer(1'b0, 16'h0C00, 32'd0, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("0x0C00 not refused");
    transfer(1'b0, 16'h0180, 32'd0, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("0x0180 not refused");
    if (log_time.size() != 0) begin
      fail("a refused transfer reached the core");
    end

    // mapped edges are taken
    transfer(1'b0, 16'h0064, 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) fail("0x0064 refused");
    transfer(1'b0, 16'h009C, 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) fail("0x009C refused");
    transfer(1'b0, 16'h017C, 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) fail("0x017C refused");
    transfer(1'b0, 16'h0BFC, 32'd0, 3'd2, outcome, rdata);
    if (outcome != OKAY_DONE) fail("0x0BFC refused");

    // every access while the core is in reset gets ERROR
    rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    transfer(1'b1, reg_addr(1), 32'h5555_0000, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("write in core reset not refused");
    transfer(1'b0, reg_addr(1), 32'd0, 3'd2, outcome, rdata);
    if (outcome != ERROR_DONE) fail("read in core reset not refused");
    #1;
    rst_n = 1'b1;
    read_after_core_reset(1, reset_value(1));

    // back-to-back writes and reads
    for (int r = 0; r < 8; r++) begin
      expect_okay_write(r, 32'hC0DE_0000 + r);
    end
    for (int r = 0; r < 8; r++) begin
      expect_read(r, 32'hC0DE_0000 + r);
    end
  endtask

  // SEQUENCE
  initial begin
    real offsets [4];
    offsets[0] = 1.5;
    offsets[1] = 6.5;
    offsets[2] = 12.5;
    offsets[3] = 17.5;

    // both resets at their minimum length from the start state
    #3;
    fork
      begin
        #40.0;
        hresetn = 1'b1;
      end
      begin
        #(8.0 * clk_half_ns);
        rst_n = 1'b1;
      end
    join
    read_after_core_reset(0, reset_value(0));

    plain_checks();

    for (int o = 0; o < 4; o++) begin
      for (int k = 0; k < 16; k++) begin
        for (int write = 0; write < 2; write++) begin
          trial_ahb_reset(write[0], k, offsets[o]);
          trial_core_reset(write[0], k, offsets[o], 1'b0);
          trial_core_reset(write[0], k, offsets[o], 1'b1);
        end
      end
    end

    $display("trials %0d: okay %0d, error %0d, aborted %0d", trials, okay_count, error_count, abort_count);
    $display("wait states of OKAY transfers: %0d to %0d", fewest_waits, most_waits);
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
