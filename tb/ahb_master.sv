// AHB-Lite master for the register slave, with protocol checks on every response.
`timescale 1ns/1ps

module ahb_master
  import uvira_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int HANG_LIMIT = 4000;            // data-phase cycles before a transfer counts as hung
  localparam real DRIVE_DELAY_NS = 1.0;

  int     errors;                              // protocol faults seen
  int     busy;                                // a sequence is on the bus
  int     transfer_cycle;                      // hclk cycles since the open transfer's address phase
  longint hclk_cycle;
  int     wait_bound;                          // most wait states a transfer may take
  int     max_waits;
  logic   cancel_after_error;                  // drop the next address phase in an ERROR's first cycle
  logic   in_data_phase;
  logic   data_phase_read;
  logic   foreign_hold;                        // another slave's wait state on the bus

  // The bus ready is this slave's ready, except while another slave's data
  // phase holds it low.
  assign hready = hreadyout & ~foreign_hold;

  bit     trace;

  initial begin
    trace = $test$plusargs("trace_ahb");
    errors = 0;
    busy = 0;
    transfer_cycle = -1;
    hclk_cycle = 0;
    wait_bound = 32;
    max_waits = 0;
    cancel_after_error = 1'b0;
    in_data_phase = 1'b0;
    data_phase_read = 1'b0;
    foreign_hold = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  task automatic fault(input string text);
    errors = errors + 1;
    $display("ERROR t=%0t ahb: %s", $time, text);
  endtask

  // IDLE BUS AND READ DATA
  // With no transfer open the slave gives a zero-wait OKAY, in reset too.
  // Read data is 0 except in the last cycle of an OKAY read.
  // Outputs count once the reset has acted on them.
  logic checking;

  initial begin
    checking = 1'b0;
    @(posedge hclk iff hresetn === 1'b0);
    checking = 1'b1;
  end

  always @(negedge hclk) begin
    if (trace) begin
      $display("ahb t=%0t hsel %b htrans %0d haddr %04h hwrite %b hready %b hreadyout %b hresp %b hrdata %08h busy %0d",
               $time, hsel, htrans, haddr, hwrite, hready, hreadyout, hresp, hrdata, busy);
    end
    if (checking && busy == 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fault("idle bus without zero-wait OKAY");
    end
    if (checking && !(in_data_phase && data_phase_read && hreadyout === 1'b1 && hresp === 1'b0)) begin
      if (hrdata !== 32'h0) begin
        fault($sformatf("hrdata %08h outside the last cycle of an OKAY read", hrdata));
      end
    end
  end

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    haddr = 16'hFFFC;
    hsize = HSIZE_WORD;
    foreign_hold = 1'b0;
  endtask

  task automatic drive_address(input ahb_request_t request);
    hsel = request.select;
    htrans = request.trans;
    haddr = request.addr;
    hwrite = request.write;
    hsize = request.size;
  endtask

  // PIPELINED SEQUENCE
  // Each request's address phase overlaps the previous data phase unless
  // the request asks for idle cycles first. Inputs are driven 1 ns after
  // the rising edge, so no simulator can let the slave take them on that
  // same edge, and outputs are read at the falling edge, where they hold
  // the values that the next rising edge takes. A request that is not a
  // selected NONSEQ has no data phase of this slave; it must get no wait.
  ahb_request_t  job_requests[$];
  ahb_response_t job_responses[$];
  event          job_ready;
  event          job_finished;

  task automatic run(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    job_requests = requests;
    -> job_ready;
    @(job_finished);
    responses = job_responses;
  endtask

  // One process serves every sequence, so the bus logic is built once
  // however many places call run.
  initial begin
    forever begin
      @(job_ready);
      serve(job_requests, job_responses);
      -> job_finished;
    end
  end

  task automatic serve(input ahb_request_t requests[$], output ahb_response_t responses[$]);
    int count = requests.size();
    int address_index = 0;
    int data_index = -1;
    int idle_left;
    int foreign_left;
    logic error_first = 1'b0;

    responses = {};
    for (int n = 0; n < count; n++) begin
      ahb_response_t empty;
      empty.rdata = '0;
      empty.error = 1'b0;
      empty.waits = 0;
      empty.aborted = 1'b0;
      responses.push_back(empty);
    end

    busy = 1;
    idle_left = (count > 0) ? requests[0].idle_before : 0;
    foreign_left = (count > 0) ? requests[0].foreign_waits : 0;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);

    while (address_index < count || data_index >= 0) begin
      logic address_open;
      logic bus_ready;
      logic slave_ready;

      // drive this cycle's address phase
      address_open = 1'b0;
      foreign_hold = 1'b0;
      if (address_index < count && idle_left == 0 && !(cancel_after_error && error_first)) begin
        drive_address(requests[address_index]);
        address_open = 1'b1;
        if (data_index < 0 && foreign_left > 0) begin
          foreign_hold = 1'b1;
          foreign_left--;
        end
        if (data_index < 0) begin
          transfer_cycle = 0;
        end
      end else begin
        drive_idle();
        if (idle_left > 0) begin
          idle_left--;
        end
      end

      @(negedge hclk);

      if (!hresetn) begin
        for (int n = (data_index >= 0 ? data_index : address_index); n < count; n++) begin
          responses[n].aborted = 1'b1;
        end
        drive_idle();
        in_data_phase = 1'b0;
        transfer_cycle = -1;
        busy = 0;
        return;
      end

      // data phase response
      bus_ready = hready;
      slave_ready = hreadyout;
      if (data_index >= 0) begin
        if (slave_ready) begin
          responses[data_index].rdata = hrdata;
          responses[data_index].error = hresp;
          if (hresp && !error_first) begin
            fault($sformatf("single-cycle ERROR at 0x%04h", requests[data_index].addr));
          end
          if (!hresp && responses[data_index].waits == 0) begin
            fault($sformatf("OKAY without a wait state at 0x%04h", requests[data_index].addr));
          end
          if (responses[data_index].waits > wait_bound) begin
            fault($sformatf("%0d wait states at 0x%04h", responses[data_index].waits, requests[data_index].addr));
          end
          if (responses[data_index].waits > max_waits) begin
            max_waits = responses[data_index].waits;
          end
        end else begin
          responses[data_index].waits++;
          if (error_first && !hresp) begin
            fault("ERROR's first cycle not followed by its second");
          end
          if (responses[data_index].waits > HANG_LIMIT) begin
            fault($sformatf("transfer to 0x%04h hung", requests[data_index].addr));
            responses[data_index].error = 1'b1;
            drive_idle();
            in_data_phase = 1'b0;
            busy = 0;
            return;
          end
        end
        error_first = hresp && !slave_ready;
      end else begin
        if (!slave_ready || hresp) begin
          fault("response other than zero-wait OKAY with no transfer open");
        end
        error_first = 1'b0;
      end

      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      if (transfer_cycle >= 0) begin
        transfer_cycle++;
      end

      // advance the pipeline
      if (data_index >= 0 && slave_ready) begin
        data_index = -1;
        in_data_phase = 1'b0;
        transfer_cycle = -1;
      end
      if (address_open && bus_ready) begin
        if (requests[address_index].select && requests[address_index].trans == HTRANS_NONSEQ) begin
          data_index = address_index;
          in_data_phase = 1'b1;
          data_phase_read = !requests[address_index].write;
          if (transfer_cycle < 0) begin
            transfer_cycle = 1;
          end
        end else begin
          transfer_cycle = -1;
        end
        hwdata = requests[address_index].wdata;
        address_index++;
        if (address_index < count) begin
          idle_left = requests[address_index].idle_before;
          foreign_left = requests[address_index].foreign_waits;
        end
      end
    end

    drive_idle();
    busy = 0;
  endtask

  // SINGLE TRANSFERS
  logic [15:0] single_addr;
  logic        single_write;
  logic [2:0]  single_size;
  logic [31:0] single_wdata;
  event        single_ready;

  task automatic transfer(input logic [15:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output ahb_response_t response);
    single_addr = addr;
    single_write = write;
    single_size = size;
    single_wdata = wdata;
    -> single_ready;
    @(job_finished);
    response = job_responses[0];
  endtask

  initial begin
    forever begin
      ahb_request_t request;

      @(single_ready);
      request = word_request(single_addr, single_write, single_wdata);
      request.size = single_size;
      job_requests = {request};
      serve(job_requests, job_responses);
      -> job_finished;
    end
  end

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    ahb_response_t response;

    transfer(addr, 1'b0, HSIZE_WORD, 32'h0, response);
    data = response.rdata;
    if (response.error || response.aborted) begin
      fault($sformatf("read of 0x%04h ended with ERROR", addr));
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    ahb_response_t response;

    transfer(addr, 1'b1, HSIZE_WORD, data, response);
    if (response.error || response.aborted) begin
      fault($sformatf("write of 0x%04h ended with ERROR", addr));
    end
  endtask

endmodule
