// Register addresses, bus transfer and record types shared by the testbench.
`timescale 1ns/1ps

package uvira_tb_pkg;

  // AHB REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DWELL_FRAMES = 16'h000C;
  localparam logic [15:0] ADDR_DWELL_CYCLES = 16'h0010;
  localparam logic [15:0] ADDR_SILENCE = 16'h0014;
  localparam logic [15:0] ADDR_LANE_OFFSET = 16'h0018;
  localparam logic [15:0] ADDR_ACC_SHIFT = 16'h001C;
  localparam logic [15:0] ADDR_THRESH = 16'h0020;
  localparam logic [15:0] ADDR_REF0_CTRL = 16'h0040;
  localparam logic [15:0] ADDR_REF0_GAIN = 16'h0044;
  localparam logic [15:0] ADDR_REF0_FREQ = 16'h0048;
  localparam logic [15:0] ADDR_REF0_STATUS = 16'h004C;
  localparam logic [15:0] ADDR_REF1_CTRL = 16'h0050;
  localparam logic [15:0] ADDR_OVERRUN = 16'h0060;
  localparam logic [15:0] ADDR_PENDING = 16'h0064;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0080;
  localparam logic [15:0] ADDR_STALL_COUNT = 16'h0090;
  localparam logic [15:0] ADDR_GAIN = 16'h0100;
  localparam logic [15:0] ADDR_RESULT = 16'h0400;
  localparam logic [15:0] ADDR_PEAKS = 16'h0800;

  localparam logic [31:0] ID_VALUE = 32'h4353_4531;

  // AHB ENCODINGS
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;                        // NONSEQ, or BUSY or IDLE for a transfer that must have no effect
    logic        select;                       // hsel; 0 for another slave's transfer
    int          idle_before;                  // idle hclk cycles ahead of the address phase
    int          foreign_waits;                // cycles another slave holds hready low first
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    int          waits;                        // data-phase cycles with hreadyout low
    logic        aborted;                      // cut by hresetn
  } ahb_response_t;

  function automatic ahb_request_t word_request(input logic [15:0] addr, input logic write,
                                               input logic [31:0] wdata);
    ahb_request_t request;
    request.addr = addr;
    request.write = write;
    request.size = HSIZE_WORD;
    request.wdata = wdata;
    request.trans = HTRANS_NONSEQ;
    request.select = 1'b1;
    request.idle_before = 0;
    request.foreign_waits = 0;
    return request;
  endfunction

  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    longint      cycle;                        // clk cycle of the last beat
  } record_t;

  // SMALL RANDOM SOURCE
  // A generator of its own keeps each run repeatable whatever the
  // simulator does with $urandom.
  class random_source;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 64'd1;
      end
      for (int n = 0; n < 16; n++) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage
