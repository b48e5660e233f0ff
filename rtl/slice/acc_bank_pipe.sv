// Read-add-write pipeline of both accumulator banks.
module acc_bank_pipe #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        slot_bank,
  input  logic                        clear_busy,
  input  logic [8:0]                  clear_addr,
  input  logic [4:0]                  acc_shift,
  input  logic [LANES-1:0]            lane_grant,
  input  logic [LANES-1:0]            lane_select,
  input  logic [LANES-1:0][1:0][8:0]  lane_addr,
  input  logic [LANES-1:0][1:0][63:0] lane_power,
  input  logic [LANES-1:0]            lane_last,
  input  logic                        peak_grant,
  input  logic [8:0]                  peak_addr,
  input  logic                        peak_zero,
  output logic [1:0]                  bank_enable,
  output logic [1:0]                  bank_write,
  output logic [1:0][8:0]             bank_addr,
  output logic [63:0]                 bank_wdata,
  input  logic [1:0][63:0]            bank_rdata,
  output logic                        result_valid,
  output logic                        result_bank,
  output logic [8:0]                  result_addr,
  output logic                        result_zero,
  output logic [63:0]                 result_data,
  output logic                        sat_set,
  output logic [2:0]                  sat_carrier,
  output logic                        done,
  output logic [2:0]                  done_carrier,
  output logic                        busy
);

  // The banks arbitrate in alternate cycles and share one pipeline. Each
  // stage holds an operation of the other bank than the stage before it.

  // GRANTED OPERATION
  // Without a lane grant the power is zero, which leaves a peak search read unchanged.
  logic        grant_valid;
  logic        grant_last;
  logic [8:0]  grant_addr;
  logic [63:0] grant_power;

  always_comb begin
    grant_valid = peak_grant;
    grant_last = 1'b0;
    grant_addr = peak_grant ? peak_addr : 9'd0;
    grant_power = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_valid = grant_valid | lane_grant[lane];
      grant_last = grant_last | (lane_grant[lane] & lane_last[lane]);
      grant_addr = grant_addr | ({9{lane_grant[lane]}} & lane_addr[lane][lane_select[lane]]);
      grant_power = grant_power | ({64{lane_grant[lane]}} & lane_power[lane][lane_select[lane]]);
    end
  end

  // READ STAGE: THE BANK READS
  logic        read_valid;
  logic        read_peak;
  logic        read_zero;
  logic        read_last;
  logic [8:0]  read_addr;
  logic [63:0] read_power;

  // CAPTURE STAGE: THE BANK DELIVERS
  logic        capture_valid;
  logic        capture_peak;
  logic        capture_zero;
  logic        capture_last;
  logic        capture_forward;
  logic [8:0]  capture_addr;
  logic [63:0] capture_power;

  // ADD STAGE
  logic        add_valid;
  logic        add_peak;
  logic        add_zero;
  logic        add_last;
  logic        add_forward;
  logic [8:0]  add_addr;
  logic [63:0] add_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      capture_valid <= read_valid;
      add_valid <= capture_valid;
    end
  end

  // The add stage holds the previous operation of the bank that reads now.
  // Its sum is not yet written, and an equal address takes it instead.
  always_ff @(posedge clk) begin
    read_peak <= peak_grant;
    read_zero <= peak_grant && peak_zero;
    read_last <= grant_last;
    read_addr <= grant_addr;
    read_power <= grant_power;
    capture_peak <= read_peak;
    capture_zero <= read_zero;
    capture_last <= read_last;
    capture_addr <= read_addr;
    capture_forward <= read_valid && add_valid && (read_addr == add_addr);
    capture_power[31:0] <= read_power[31:0] >> acc_shift;
    capture_power[63:32] <= read_power[63:32] >> acc_shift;
    add_peak <= capture_peak;
    add_zero <= capture_zero;
    add_last <= capture_last;
    add_addr <= capture_addr;
    add_forward <= capture_forward;
    add_power <= capture_power;
  end

  // BANK OUTPUT CAPTURE, NO LOGIC IN FRONT
  logic [1:0][63:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= bank_rdata;
  end

  // SATURATING ADD OF BOTH BINS
  // The add stage holds an operation of the bank that does not arbitrate now.
  // The sum register feeds both banks' data pins, and its copy from one cycle
  // earlier is the pending sum of that bank.
  logic [63:0] sum;
  logic [63:0] sum_before;
  logic [63:0] old_sum;
  logic [32:0] sum_low;
  logic [32:0] sum_high;
  logic [63:0] new_sum;

  assign old_sum = add_forward ? sum_before : read_data[!slot_bank];
  assign sum_low = {1'b0, old_sum[31:0]} + {1'b0, add_power[31:0]};
  assign sum_high = {1'b0, old_sum[63:32]} + {1'b0, add_power[63:32]};

  always_comb begin
    new_sum[31:0] = sum_low[32] ? 32'hFFFF_FFFF : sum_low[31:0];
    new_sum[63:32] = sum_high[32] ? 32'hFFFF_FFFF : sum_high[31:0];
    if (add_zero || clear_busy) begin
      new_sum = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    sum <= new_sum;
    sum_before <= sum;
  end

  assign bank_wdata = sum;

  // BANK PINS: THE ARBITRATING BANK READS, THE OTHER WRITES THE ADD STAGE
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else if (clear_busy) begin
        bank_enable[bank] <= 1'b1;
        bank_write[bank] <= 1'b1;
      end else if (slot_bank == 1'(bank)) begin
        bank_enable[bank] <= grant_valid;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= add_valid;
        bank_write[bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (clear_busy) begin
        bank_addr[bank] <= clear_addr;
      end else if (slot_bank == 1'(bank)) begin
        bank_addr[bank] <= grant_addr;
      end else begin
        bank_addr[bank] <= add_addr;
      end
    end
  end

  // WRITE STAGE
  logic       write_last;
  logic [2:0] write_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else begin
      write_last <= add_valid && !add_peak && add_last;
    end
  end

  always_ff @(posedge clk) begin
    write_carrier <= add_addr[8:6];
  end

  // RESULTS
  assign result_valid = add_valid && add_peak;
  assign result_bank = !slot_bank;
  assign result_addr = add_addr;
  assign result_zero = add_zero;
  assign result_data = old_sum;
  assign sat_set = add_valid && !add_peak && (sum_low[32] || sum_high[32]);
  assign sat_carrier = add_addr[8:6];
  assign done = write_last;
  assign done_carrier = write_carrier;
  assign busy = read_valid || capture_valid || add_valid || write_last || (|bank_enable);

endmodule
