// Unit bench of the record emitter and the table arbiter.
`timescale 1ns/1ps

module top_records_tb;

  localparam int CLIENTS = 7;
  localparam int CLIENT_WRITER = 0;
  localparam int CLIENT_RECORDS = 5;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #3.846 clk = ~clk;
  end

  // TABLE CLIENTS
  logic [CLIENTS-1:0]    tbl_req;
  logic [CLIENTS-1:0]    tbl_mem;
  logic [CLIENTS-1:0]    tbl_write;
  logic [CLIENTS-1:0]    tbl_lock;
  logic [CLIENTS*8-1:0]  tbl_addr;
  logic [CLIENTS*32-1:0] tbl_wdata;
  logic [CLIENTS-1:0]    tbl_gnt;
  logic [CLIENTS-1:0]    tbl_rvalid;
  logic [CLIENTS*32-1:0] tbl_rdata;
  logic                  clearing;

  logic        writer_req = 1'b0;
  logic [7:0]  writer_addr = '0;
  logic [31:0] writer_wdata = '0;
  logic        emitter_req;
  logic        emitter_lock;
  logic [7:0]  emitter_addr;

  always_comb begin
    tbl_req = '0;
    tbl_mem = '0;
    tbl_write = '0;
    tbl_lock = '0;
    tbl_addr = '0;
    tbl_wdata = '0;
    tbl_req[CLIENT_WRITER] = writer_req;
    tbl_write[CLIENT_WRITER] = 1'b1;
    tbl_addr[CLIENT_WRITER*8 +: 8] = writer_addr;
    tbl_wdata[CLIENT_WRITER*32 +: 32] = writer_wdata;
    tbl_req[CLIENT_RECORDS] = emitter_req;
    tbl_lock[CLIENT_RECORDS] = emitter_lock;
    tbl_addr[CLIENT_RECORDS*8 +: 8] = emitter_addr;
  end

  // EMITTER INPUTS
  logic [3:0]  slice_done = '0;
  logic [3:0]  slice_finishing = '0;
  logic [63:0] census_number = '0;
  logic [1:0]  ref_enable = 2'b01;
  logic [9:0]  ref_carrier = {5'd17, 5'd3};
  logic [1:0]  ref_locked = 2'b11;
  logic [63:0] ref_freq = {32'h2222_0001, 32'h1111_0003};
  logic        overrun_clear_valid = 1'b0;
  logic [15:0] overrun_clear = '0;
  logic [15:0] overrun;
  logic [31:0] pending;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready = 1'b0;

  // DESIGN UNDER TEST
  table_arbiter #(
    .CLIENTS(CLIENTS)
  ) u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .req(tbl_req),
    .mem(tbl_mem),
    .write(tbl_write),
    .lock(tbl_lock),
    .addr(tbl_addr),
    .wdata(tbl_wdata),
    .gnt(tbl_gnt),
    .rvalid(tbl_rvalid),
    .rdata(tbl_rdata),
    .clearing(clearing)
  );

  record_emitter #(
    .SLICES(4)
  ) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .slice_done(slice_done),
    .slice_finishing(slice_finishing),
    .census_number(census_number),
    .tbl_req(emitter_req),
    .tbl_lock(emitter_lock),
    .tbl_addr(emitter_addr),
    .tbl_gnt(tbl_gnt[CLIENT_RECORDS]),
    .tbl_rvalid(tbl_rvalid[CLIENT_RECORDS]),
    .tbl_rdata(tbl_rdata[CLIENT_RECORDS*32 +: 32]),
    .ref_enable(ref_enable),
    .ref_carrier(ref_carrier),
    .ref_locked(ref_locked),
    .ref_freq(ref_freq),
    .overrun_clear_valid(overrun_clear_valid),
    .overrun_clear(overrun_clear),
    .overrun(overrun),
    .pending(pending),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $realtime, text);
  endtask

  // TABLE CONTENTS PER CENSUS
  // status and class word of carrier n after census c of its slice
  function automatic logic [31:0] status_word(input int n, input int c);
    logic [31:0] mix;
    mix = 32'(n * 7919 + c * 104729);
    return {12'd0, mix[3:0], 1'b0, mix[5], mix[6], mix[20:8]};
  endfunction

  function automatic logic [31:0] class_word(input int n, input int c);
    logic [31:0] mix;
    mix = 32'(n * 31 + c * 17);
    return {16'd0, mix[7:0], 5'd0, 3'((n + c) % 7)};
  endfunction

  function automatic logic [63:0] expected_beat0(input int n, input int c);
    logic [31:0] status;
    logic [31:0] cls;
    logic        refined;
    status = status_word(n, c);
    cls = class_word(n, c);
    refined = (n == 3);
    return {8'hA5, 5'(n), cls[2:0], cls[15:8], status[19:16], status[13], status[14],
            refined, 4'd0, status[12:0], 16'(c)};
  endfunction

  function automatic logic [63:0] expected_beat1(input int n);
    return (n == 3) ? {32'd0, 32'h1111_0003} : 64'd0;
  endfunction

  task automatic table_write(input logic [7:0] addr, input logic [31:0] data);
    @(posedge clk);
    #0.5;
    writer_req = 1'b1;
    writer_addr = addr;
    writer_wdata = data;
    forever begin
      @(posedge clk);
      if (tbl_gnt[CLIENT_WRITER]) begin
        break;
      end
    end
    #0.5;
    writer_req = 1'b0;
  endtask

  // One census of slice s: final writes under finishing, then done.
  int census_of [4];

  task automatic census(input int s);
    int c;
    c = census_of[s] + 1;
    @(posedge clk);
    #0.5;
    slice_finishing[s] = 1'b1;
    for (int t = 0; t < 8; t++) begin
      table_write(8'((s * 8 + t) * 8 + 6), status_word(s * 8 + t, c));
    end
    for (int t = 0; t < 8; t++) begin
      table_write(8'((s * 8 + t) * 8 + 7), class_word(s * 8 + t, c));
    end
    @(posedge clk);
    #0.5;
    slice_done[s] = 1'b1;
    @(posedge clk);
    #0.5;
    slice_done[s] = 1'b0;
    slice_finishing[s] = 1'b0;
    census_number[s*16 +: 16] = 16'(c);
    census_of[s] = c;
  endtask

  // RECEIVER
  // Checks the beat order and the holding rule, and collects records.
  int          received [32];
  int          last_census [32];
  int          records = 0;
  bit          expect_first = 1'b1;
  logic [63:0] first_beat;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  bit          check_content = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(rec_valid && rec_data == held_data && rec_last == held_last)) begin
        fail("record beat changed while it waited");
      end
      held_valid <= rec_valid && !rec_ready;
      held_data <= rec_data;
      held_last <= rec_last;

      if (rec_valid && rec_ready) begin
        if (expect_first) begin
          if (rec_data[63:56] != 8'hA5 || rec_last) begin
            fail($sformatf("first beat %h last %b", rec_data, rec_last));
          end
          first_beat = rec_data;
          expect_first = 1'b0;
        end else begin
          int n;
          int c;
          n = first_beat[55:51];
          c = first_beat[15:0];
          if (rec_data[63:56] != 8'h00 || !rec_last) begin
            fail($sformatf("second beat %h last %b", rec_data, rec_last));
          end
          if (check_content) begin
            if (first_beat != expected_beat0(n, c)) begin
              fail($sformatf("carrier %0d census %0d beat 0 %h, expected %h", n, c, first_beat, expected_beat0(n, c)));
            end
            if (rec_data != expected_beat1(n)) begin
              fail($sformatf("carrier %0d beat 1 %h", n, rec_data));
            end
            if (c <= last_census[n]) begin
              fail($sformatf("carrier %0d census %0d after census %0d", n, c, last_census[n]));
            end
          end
          last_census[n] = c;
          received[n]++;
          records++;
          expect_first = 1'b1;
        end
      end
    end else begin
      held_valid <= 1'b0;
      expect_first = 1'b1;
    end
  end

  // no copy of a slice while it is finishing
  always @(posedge clk) begin
    if (rst_n && tbl_gnt[CLIENT_RECORDS] && emitter_lock && slice_finishing[emitter_addr[7:6]]) begin
      fail("record copied while its slice was finishing");
    end
  end

  // a record in the output stage of a finishing slice never changes: rec_data is checked above

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int guard;
    int quiet;
    guard = 0;
    #0.5;
    rec_ready = 1'b1;
    quiet = 0;
    while (quiet < 12 && guard < limit) begin
      @(posedge clk);
      guard++;
      quiet = (pending != 0 || rec_valid) ? 0 : quiet + 1;
    end
    if (guard >= limit) begin
      fail("records did not drain");
    end
  endtask

  task automatic write_clear(input logic [15:0] mask);
    @(posedge clk);
    #0.5;
    overrun_clear_valid = 1'b1;
    overrun_clear = mask;
    @(posedge clk);
    #0.5;
    overrun_clear_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int expected_overrun;
    int sent_before;

    for (int n = 0; n < 32; n++) begin
      received[n] = 0;
      last_census[n] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      census_of[s] = 0;
    end

    wait_cycles(4);
    #0.5;
    rst_n = 1'b1;
    wait (!clearing);
    wait_cycles(2);

    // one census per slice, free-running receiver
    #0.5;
    rec_ready = 1'b1;
    for (int s = 0; s < 4; s++) begin
      census(s);
    end
    drain(2000);
    for (int n = 0; n < 32; n++) begin
      if (received[n] != 1) begin
        fail($sformatf("carrier %0d sent %0d records", n, received[n]));
      end
    end
    if (overrun != 0) begin
      fail("overrun without back-pressure");
    end

    // random back-pressure over several censuses of every slice
    fork
      begin
        for (int r = 0; r < 6; r++) begin
          census($urandom_range(0, 3));
          wait_cycles($urandom_range(0, 300));
        end
      end
      begin
        repeat (6000) begin
          @(posedge clk);
          #0.5;
          rec_ready = ($urandom_range(0, 3) == 0);
        end
      end
    join
    drain(4000);
    sent_before = 0;
    for (int n = 0; n < 32; n++) begin
      sent_before += received[n];
    end
    if (sent_before + overrun != 32 + 6 * 8) begin
      fail($sformatf("records %0d plus overruns %0d do not add up to %0d", sent_before, overrun, 32 + 6 * 8));
    end
    write_clear(16'hFFFF);
    wait_cycles(2);
    if (overrun != 0) begin
      fail("OVERRUN not cleared");
    end

    // a census completing while its record waits in the output stage
    #0.5;
    rec_ready = 1'b0;
    census(1);
    wait (rec_valid);
    wait_cycles(20);
    census(1);
    wait_cycles(4);
    if (overrun != 7) begin
      fail($sformatf("overrun %0d, expected 7", overrun));
    end
    if (pending[15:8] != 8'hFF) begin
      fail($sformatf("pending %h, expected every carrier of slice 1", pending));
    end
    sent_before = received[8] + received[9];
    drain(2000);
    if (received[8] + received[9] != sent_before + 3) begin
      fail("the waiting record and the new census were not both sent");
    end

    // written bits alone are cleared
    write_clear(16'h0005);
    wait_cycles(2);
    if (overrun != 16'h0002) begin
      fail($sformatf("OVERRUN %h after clearing bits 0 and 2 of 7", overrun));
    end
    write_clear(16'hFFFF);

    // saturation
    #0.5;
    rec_ready = 1'b0;
    check_content = 1'b0;
    for (int r = 0; r < 9400; r++) begin
      @(posedge clk);
      #0.5;
      slice_done = 4'hF;
      @(posedge clk);
      #0.5;
      slice_done = 4'h0;
    end
    wait_cycles(4);
    if (overrun != 16'hFFFF) begin
      fail($sformatf("OVERRUN %h did not saturate", overrun));
    end

    // core reset with a record half sent
    #0.5;
    rec_ready = 1'b1;
    wait (rec_valid && rec_ready);
    @(posedge clk);
    if (!rec_last) begin
      @(posedge clk);
    end
    #0.5;
    rec_ready = 1'b0;
    rst_n = 1'b0;
    #1;
    if (rec_valid) begin
      fail("rec_valid high in core reset");
    end
    if (pending != 0 || overrun != 0) begin
      fail("pending bits or OVERRUN kept through core reset");
    end
    wait_cycles(4);
    #0.5;
    rst_n = 1'b1;
    wait (!clearing);
    check_content = 1'b1;
    for (int s = 0; s < 4; s++) begin
      census_of[s] = 0;
      census_number[s*16 +: 16] = '0;
    end
    for (int n = 0; n < 32; n++) begin
      last_census[n] = 0;
    end
    census(2);
    drain(2000);

    $display("records %0d", records);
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
