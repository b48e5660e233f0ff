// Record stream receiver with programmable back-pressure and beat checks.
`timescale 1ns/1ps

module record_monitor
  import uvira_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready
);

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD_LOW = 2;

  record_t      records[$];                    // complete records, oldest first
  int           errors;
  int           beats;
  int           abandoned;                     // first beats cut by a core reset
  int           ready_mode;
  int           ready_percent;
  longint       cycle;
  random_source random;

  logic         expect_second;
  logic [63:0]  first_beat;
  logic         held_valid;
  logic [63:0]  held_data;
  logic         held_last;

  initial begin
    errors = 0;
    beats = 0;
    abandoned = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    cycle = 0;
    random = new(7);
    expect_second = 1'b0;
    first_beat = '0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    rec_ready = 1'b1;
  end

  task automatic fault(input string text);
    errors = errors + 1;
    $display("ERROR t=%0t record: %s", $time, text);
  endtask

  task automatic set_ready(input int mode, input int percent, input longint seed);
    ready_mode = mode;
    ready_percent = percent;
    random = new(seed);
  endtask

  task automatic clear();
    records = {};
  endtask

  // BEAT CHECKS
  // A beat offered and not taken stays on the stream unchanged. Only a core
  // reset may withdraw it, and the record it belonged to is then abandoned.
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (expect_second) begin
        abandoned = abandoned + 1;
      end
      expect_second = 1'b0;
      held_valid = 1'b0;
      // judged from the second edge of a reset, once the reset has acted
      if (reset_acted && rec_valid !== 1'b0) begin
        fault("rec_valid high while the core is in reset");
      end
      reset_acted = 1'b1;
    end else begin
      reset_acted = 1'b0;
      if (held_valid && (rec_valid !== 1'b1 || rec_data !== held_data || rec_last !== held_last)) begin
        fault("offered beat changed before it was taken");
      end

      if (rec_valid === 1'bx || (rec_valid === 1'b1 && ($isunknown(rec_data) || $isunknown(rec_last)))) begin
        fault("unknown value on the record stream");
      end

      if (rec_valid === 1'b1 && rec_ready) begin
        beats = beats + 1;
        if (!expect_second) begin
          if (rec_data[63:56] !== 8'hA5 || rec_last !== 1'b0) begin
            fault($sformatf("first beat without start marker: %016h last %b", rec_data, rec_last));
          end else begin
            first_beat = rec_data;
            expect_second = 1'b1;
          end
        end else begin
          if (rec_data[63:56] !== 8'h00 || rec_last !== 1'b1) begin
            fault($sformatf("second beat malformed: %016h last %b", rec_data, rec_last));
            expect_second = rec_data[63:56] == 8'hA5 && rec_last === 1'b0;
            first_beat = rec_data;
          end else begin
            record_t record;
            record.beat0 = first_beat;
            record.beat1 = rec_data;
            record.cycle = cycle;
            records.push_back(record);
            expect_second = 1'b0;
          end
        end
        held_valid = 1'b0;
      end else begin
        held_valid = rec_valid === 1'b1;
        held_data = rec_data;
        held_last = rec_last;
      end
    end

    case (ready_mode)
      READY_ALWAYS: rec_ready <= 1'b1;
      READY_RANDOM: rec_ready <= random.below(100) < ready_percent;
      default: rec_ready <= 1'b0;
    endcase
  end

endmodule
