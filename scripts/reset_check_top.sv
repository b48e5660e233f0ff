// Four-state reset check of the census engine: no control output unknown after minimum-length resets.
`timescale 1ns/1ps

module reset_check_top;

  localparam real CLK_PERIOD = 7.692;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.3;
  localparam int RESET_CYCLES = 4;
  localparam int HRESET_CYCLES = 2;
  localparam int TRANSFER_TIMEOUT = 200;
  localparam int READY_TIMEOUT = 100;
  localparam int IDLE_CYCLES = 2000;
  localparam int CENSUS_DWELL_CYCLES = 1000;
  // The first census's estimate runs with the slices' reset SILENCE of 1,024
  // (the sequencer copies SILENCE only before each dwell): on idle streams it
  // ends within 19 + 2,048 x 1,024 cycles, and the three dwells add 3 x 1,000.
  localparam int CENSUS_TIMEOUT = 2200000;
  localparam logic [31:0] thresh_reset [8] = '{32'h0000_FFBD, 32'h0000_0053, 32'h0000_FF5F, 32'h0000_FEA1,
                                               32'h0000_0082, 32'h0000_FF77, 32'h0000_FEAE, 32'h0000_FEFD};
  localparam int RECORD_BEATS = 64;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;
  logic        ch0_valid;
  logic [2:0]  ch0_tag;
  logic [11:0] ch0_i;
  logic [11:0] ch0_q;
  logic        ch1_valid;
  logic [2:0]  ch1_tag;
  logic [11:0] ch1_i;
  logic [11:0] ch1_q;
  logic        ch2_valid;
  logic [2:0]  ch2_tag;
  logic [11:0] ch2_i;
  logic [11:0] ch2_q;
  logic        ch3_valid;
  logic [2:0]  ch3_tag;
  logic [11:0] ch3_i;
  logic [11:0] ch3_q;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  uvira_cse dut (.*);

  // The engine is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  // The two clocks are unrelated; the fabric clock starts with an offset.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // IDLE INPUTS
  initial begin
    {ch0_valid, ch1_valid, ch2_valid, ch3_valid} = '0;
    {ch0_tag, ch1_tag, ch2_tag, ch3_tag} = '0;
    {ch0_i, ch1_i, ch2_i, ch3_i} = '0;
    {ch0_q, ch1_q, ch2_q, ch3_q} = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    rec_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // RESETS
  // Both are asserted together from the start, each for its minimum length.
  logic core_released;
  logic fabric_released;

  initial begin
    core_released = 1'b0;
    rst_n = 1'b0;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    fabric_released = 1'b0;
    hresetn = 1'b0;
    #(HRESET_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // PORT CHECK
  // Control outputs must be known in every cycle of their clock after both
  // resets are released: ahb_hreadyout and ahb_hresp at hclk, rec_valid,
  // rec_last and scan_out at clk. rec_data is data and counts only while
  // rec_valid is 1. ahb_hrdata is data and counts in the last cycle of an
  // OKAY read, where the bus master below checks it.
  int port_errors;
  int errors;

  task automatic unknown(input string port, input logic [63:0] value);
    port_errors++;
    if (port_errors <= 20) begin
      $display("RESET_CHECK UNKNOWN %s = %h at %t", port, value, $realtime);
    end
  endtask

  initial begin
    port_errors = 0;
    errors = 0;
    $timeformat(-9, 1, " ns", 0);
  end

  always @(negedge clk) begin
    if (core_released && fabric_released) begin
      if ($isunknown(rec_valid)) unknown("rec_valid", 64'(rec_valid));
      if ($isunknown(rec_last)) unknown("rec_last", 64'(rec_last));
      if ($isunknown(scan_out)) unknown("scan_out", 64'(scan_out));
      if (rec_valid === 1'b1 && $isunknown(rec_data)) unknown("rec_data", rec_data);
    end
  end

  always @(negedge hclk) begin
    if (core_released && fabric_released) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", 64'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", 64'(ahb_hresp));
    end
  end

  // BUS MASTER
  // Signals are sampled at the falling edge of hclk, where they hold the
  // values that the next rising edge takes.
  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic error);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_haddr <= addr;

    // address phase
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_TIMEOUT);
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;

    // data phase
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_TIMEOUT);
    if (waited >= TRANSFER_TIMEOUT) begin
      $display("RESET_CHECK TIMEOUT read 0x%04h, hreadyout %b", addr, ahb_hreadyout);
      errors++;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_haddr <= addr;

    // address phase
    waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_TIMEOUT);
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;

    // data phase
    do begin
      @(negedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TRANSFER_TIMEOUT);
    if (waited >= TRANSFER_TIMEOUT || ahb_hresp !== 1'b0) begin
      $display("RESET_CHECK WRITE 0x%04h failed: hreadyout %b hresp %b", addr, ahb_hreadyout, ahb_hresp);
      errors++;
    end
  endtask

  // Accesses end with ERROR until the fabric side sees the core ready.
  task automatic read_register(input logic [15:0] addr, input logic check_value, input logic [31:0] expected,
                               output logic [31:0] value);
    logic error;
    int attempts;
    attempts = 0;
    do begin
      ahb_read(addr, value, error);
      attempts++;
    end while (error === 1'b1 && attempts < READY_TIMEOUT);
    if ($isunknown(error) || error !== 1'b0) begin
      $display("RESET_CHECK RESPONSE read 0x%04h hresp %b after %0d attempts", addr, error, attempts);
      errors++;
    end else if ($isunknown(value)) begin
      $display("RESET_CHECK UNKNOWN register 0x%04h = %h", addr, value);
      errors++;
    end else if (check_value && value !== expected) begin
      $display("RESET_CHECK VALUE register 0x%04h = %h, reset value %h", addr, value, expected);
      errors++;
    end
    if (attempts > 1) begin
      $display("RESET_CHECK read 0x%04h answered OKAY after %0d ERROR responses", addr, attempts - 1);
    end
  endtask

  // RECORDS
  int record_beats;
  int record_lasts;
  int waited;
  logic [31:0] status;

  initial begin
    record_beats = 0;
    record_lasts = 0;
  end

  always @(posedge clk) begin
    if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
      record_beats++;
      if (rec_last === 1'b1) record_lasts++;
    end
  end

  // SEQUENCE
  // Register reads reach the crossing, the slave, the register file, the
  // slices' register buses and the table arbiter.
  initial begin
    wait (core_released && fabric_released);

    read_register(16'h0000, 1'b1, 32'h4353_4531, status);
    read_register(16'h0004, 1'b1, 32'h0000_00F0, status);
    read_register(16'h0008, 1'b1, 32'h0000_0000, status);
    read_register(16'h000C, 1'b1, 32'h0000_0040, status);
    read_register(16'h0010, 1'b1, 32'h0100_0000, status);
    read_register(16'h0014, 1'b1, 32'h0000_0400, status);
    read_register(16'h0018, 1'b1, 32'h0000_0226, status);
    read_register(16'h001C, 1'b1, 32'h000B_0606, status);
    for (int k = 0; k < 8; k++) begin
      read_register(16'h0020 + 16'(4 * k), 1'b1, thresh_reset[k], status);
    end
    for (int k = 0; k < 8; k++) begin
      read_register(16'h0040 + 16'(4 * k), 1'b1, (k % 4 == 1) ? 32'hE915_0A16 : 32'h0000_0000, status);
    end
    read_register(16'h0060, 1'b1, 32'h0000_0000, status);
    read_register(16'h0064, 1'b1, 32'h0000_0000, status);
    for (int s = 0; s < 4; s++) begin
      read_register(16'h0080 + 16'(4 * s), 1'b1, 32'h0000_0000, status);
      read_register(16'h0090 + 16'(4 * s), 1'b1, 32'h0000_0000, status);
    end
    for (int n = 0; n < 32; n++) begin
      read_register(16'h0100 + 16'(4 * n), 1'b1, 32'h0000_0000, status);
    end
    for (int w = 0; w < 256; w += 85) begin
      read_register(16'h0400 + 16'(4 * w), 1'b1, 32'h0000_0000, status);
      read_register(16'h0800 + 16'(4 * w), 1'b1, 32'h0000_0000, status);
    end

    // idle streams must leave the record stream idle and known
    repeat (IDLE_CYCLES) @(posedge clk);
    if (rec_valid !== 1'b0) begin
      $display("RESET_CHECK rec_valid %b with idle streams", rec_valid);
      errors++;
    end

    // A census on idle streams ends each estimate and dwell at its limit and
    // sends a record of every carrier, which reaches the sequencers, the
    // classifier and the record emitter.
    ahb_write(16'h0010, CENSUS_DWELL_CYCLES);
    ahb_write(16'h0004, 32'h0000_00F2);
    waited = 0;
    while (record_beats < RECORD_BEATS && waited < CENSUS_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
    read_register(16'h0008, 1'b0, 32'h0, status);
    $display("RESET_CHECK census: %0d record beats, %0d last beats, %0d cycles, STATUS %h",
      record_beats, record_lasts, waited, status);
    if (record_beats != RECORD_BEATS || record_lasts != RECORD_BEATS / 2) begin
      $display("RESET_CHECK RECORDS %0d beats and %0d last beats, expected %0d and %0d",
        record_beats, record_lasts, RECORD_BEATS, RECORD_BEATS / 2);
      errors++;
    end

    // VERDICT
    $display("RESET_CHECK checked until %t, unknown port samples %0d, other errors %0d",
      $realtime, port_errors, errors);
    if (port_errors != 0 || errors != 0) begin
      $error("RESET_CHECK FAIL uvira_cse");
    end else begin
      $display("RESET_CHECK PASS uvira_cse");
    end
    $finish;
  end

endmodule
