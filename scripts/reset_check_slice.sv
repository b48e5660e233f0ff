// Four-state reset check of the census slice: no control output unknown after a minimum-length reset.
`timescale 1ns/1ps

module reset_check_slice;

  localparam real CLK_PERIOD = 7.692;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int DWELL_LIMIT = 1000;
  localparam int PEAK_TIMEOUT = 40000;
  localparam int PEAK_WORDS = 48;

  // PORTS
  logic        clk;
  logic        rst_n;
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
  logic        pk_valid;
  logic        pk_ready;
  logic [2:0]  pk_carrier;
  logic [2:0]  pk_index;
  logic [31:0] pk_data;
  logic        pk_last;
  logic [1:0]  tap_valid;
  logic [31:0] tap_data;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  cse_slice dut (.*);

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // IDLE INPUTS
  initial begin
    in_valid = 1'b0;
    in_tag = '0;
    in_i = '0;
    in_q = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    pk_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // RESET
  // The slice reset is synchronous: low at exactly RESET_CYCLES rising edges.
  logic checking;
  int errors;

  initial begin
    checking = 1'b0;
    errors = 0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
  end

  // PORT CHECK
  // Control outputs must be known in every cycle after reset. Data outputs
  // count only while their valid is 1: cfg_rdata with cfg_rvalid, pk_data,
  // pk_carrier and pk_index with pk_valid, and each tap_data half with its
  // tap_valid bit.
  int port_errors;

  task automatic unknown(input string port, input logic [63:0] value);
    port_errors++;
    if (port_errors <= 20) begin
      $display("RESET_CHECK UNKNOWN %s = %h at %t", port, value, $realtime);
    end
  endtask

  initial begin
    port_errors = 0;
    $timeformat(-9, 1, " ns", 0);
  end

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(cfg_rvalid)) unknown("cfg_rvalid", 64'(cfg_rvalid));
      if ($isunknown(pk_valid)) unknown("pk_valid", 64'(pk_valid));
      if ($isunknown(pk_last)) unknown("pk_last", 64'(pk_last));
      if ($isunknown(tap_valid)) unknown("tap_valid", 64'(tap_valid));
      if ($isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
      if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) unknown("cfg_rdata", 64'(cfg_rdata));
      if (pk_valid === 1'b1 && $isunknown({pk_data, pk_carrier, pk_index})) begin
        unknown("pk_data/pk_carrier/pk_index", {26'd0, pk_carrier, pk_index, pk_data});
      end
      if (tap_valid[0] === 1'b1 && $isunknown(tap_data[15:0])) unknown("tap_data[15:0]", 64'(tap_data[15:0]));
      if (tap_valid[1] === 1'b1 && $isunknown(tap_data[31:16])) unknown("tap_data[31:16]", 64'(tap_data[31:16]));
    end
  end

  // REGISTER ACCESS
  task automatic cfg_write_word(input logic [5:0] addr, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= addr;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
  endtask

  // A read answers exactly three cycles after its request.
  task automatic cfg_read_word(input logic [5:0] addr, output logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= addr;
    @(posedge clk);
    cfg_valid <= 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (cfg_rvalid !== 1'b1) begin
      $display("RESET_CHECK NO_RESPONSE register 0x%02h", addr);
      errors++;
    end
    data = cfg_rdata;
  endtask

  // Every register of the map is read; each must be known and hold its reset value.
  task automatic read_register_map(input string label);
    logic [31:0] value;
    logic [31:0] expected;
    for (int addr = 0; addr <= 6'h1A; addr++) begin
      cfg_read_word(6'(addr), value);
      case (addr)
        6'h01: expected = 32'd64;
        6'h02: expected = 32'h0100_0000;
        6'h03: expected = 32'd1024;
        6'h04: expected = 32'd550;
        default: expected = 32'd0;
      endcase
      if ($isunknown(value)) begin
        $display("RESET_CHECK UNKNOWN register 0x%02h = %h (%s)", addr, value, label);
        errors++;
      end else if (addr != 0 && value !== expected) begin
        $display("RESET_CHECK VALUE register 0x%02h = %h, reset value %h (%s)", addr, value, expected, label);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  logic [31:0] status;
  int words;
  int waited;

  initial begin
    wait (checking);

    // status right after reset
    cfg_read_word(6'h00, status);
    $display("RESET_CHECK STATUS after release %h", status);
    if ($isunknown(status)) begin
      $display("RESET_CHECK UNKNOWN STATUS after release");
      errors++;
    end
    read_register_map("during clearing");

    // the accumulator clear must end
    waited = 0;
    do begin
      cfg_read_word(6'h00, status);
      waited += 4;
    end while (status[3] !== 1'b0 && waited < CLEAR_TIMEOUT);
    if (status[3] !== 1'b0) begin
      $display("RESET_CHECK STUCK clear_busy = %b after %0d cycles", status[3], waited);
      errors++;
    end
    read_register_map("after clearing");

    // A dwell on idle streams ends at its cycle limit and streams the peak
    // words of the cleared banks, which reaches dwell control and peak search.
    cfg_write_word(6'h02, DWELL_LIMIT);
    cfg_write_word(6'h00, 32'h0000_0001);
    words = 0;
    waited = 0;
    while (waited < PEAK_TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (pk_valid === 1'b1 && pk_ready === 1'b1) begin
        words++;
        if (pk_last === 1'b1) break;
      end
    end
    if (words != PEAK_WORDS || pk_last !== 1'b1) begin
      $display("RESET_CHECK PEAKS %0d words, last %b after %0d cycles", words, pk_last, waited);
      errors++;
    end
    repeat (8) @(posedge clk);
    cfg_read_word(6'h00, status);
    if ($isunknown(status) || status[2:0] !== 3'b000) begin
      $display("RESET_CHECK STATUS after dwell %h", status);
      errors++;
    end

    // VERDICT
    repeat (16) @(posedge clk);
    $display("RESET_CHECK cycles checked %0d, unknown port samples %0d, other errors %0d",
      $rtoi($realtime / CLK_PERIOD) - RESET_CYCLES, port_errors, errors);
    if (port_errors != 0 || errors != 0) begin
      $error("RESET_CHECK FAIL cse_slice");
    end else begin
      $display("RESET_CHECK PASS cse_slice");
    end
    $finish;
  end

endmodule
