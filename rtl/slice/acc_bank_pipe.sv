// Read-add-write pipeline of one accumulator bank, with forwarding and saturation.
module acc_bank_pipe #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot,
  input  logic                   clear_busy,
  input  logic [8:0]             clear_addr,
  input  logic [4:0]             acc_shift,
  input  logic [LANES-1:0]       lane_grant,
  input  logic [LANES-1:0][8:0]  lane_addr,
  input  logic [LANES-1:0][63:0] lane_power,
  input  logic [LANES-1:0]       lane_last,
  input  logic                   peak_grant,
  input  logic [8:0]             peak_addr,
  input  logic                   peak_zero,
  output logic                   bank_enable,
  output logic                   bank_write,
  output logic [8:0]             bank_addr,
  output logic [63:0]            bank_wdata,
  input  logic [63:0]            bank_rdata,
  output logic                   result_valid,
  output logic [8:0]             result_addr,
  output logic                   result_zero,
  output logic [63:0]            result_data,
  output logic                   sat_set,
  output logic [2:0]             sat_carrier,
  output logic                   done,
  output logic [2:0]             done_carrier,
  output logic                   busy
);

  // GRANTED OPERATION
  logic        grant_valid;
  logic        grant_peak;
  logic        grant_zero;
  logic        grant_last;
  logic [8:0]  grant_addr;
  logic [63:0] grant_power;

  always_comb begin
    grant_valid = peak_grant;
    grant_peak = peak_grant;
    grant_zero = peak_zero;
    grant_last = 1'b0;
    grant_addr = peak_addr;
    grant_power = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_grant[lane]) begin
        grant_valid = 1'b1;
        grant_peak = 1'b0;
        grant_zero = 1'b0;
        grant_last = lane_last[lane];
        grant_addr = lane_addr[lane];
        grant_power = lane_power[lane];
      end
    end
  end

  // READ STAGE, LOADED IN THE ARBITRATION CYCLE
  logic        read_valid;
  logic        read_peak;
  logic        read_zero;
  logic        read_last;
  logic [8:0]  read_addr;
  logic [63:0] read_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (slot) begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      read_peak <= grant_peak;
      read_zero <= grant_zero;
      read_last <= grant_last;
      read_addr <= grant_addr;
      read_power <= grant_power;
    end
  end

  // ADD STAGE, LOADED IN THE READ CYCLE AND HELD FOR TWO CYCLES
  logic        add_valid;
  logic        add_peak;
  logic        add_zero;
  logic        add_last;
  logic        add_forward;
  logic [8:0]  add_addr;
  logic [63:0] add_power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (!slot) begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot) begin
      add_peak <= read_peak;
      add_zero <= read_zero;
      add_last <= read_last;
      add_addr <= read_addr;
      add_forward <= add_valid && read_valid && (add_addr == read_addr);
      add_power[31:0] <= read_power[31:0] >> acc_shift;
      add_power[63:32] <= read_power[63:32] >> acc_shift;
    end
  end

  // BANK OUTPUT CAPTURE, NO LOGIC IN FRONT
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= bank_rdata;
  end

  // SATURATING ADD OF BOTH BINS
  logic [63:0] old_sum;
  logic [32:0] sum_low;
  logic [32:0] sum_high;
  logic [63:0] new_sum;
  logic        compute;

  assign compute = !slot && add_valid;
  assign old_sum = add_forward ? bank_wdata : read_data;
  assign sum_low = {1'b0, old_sum[31:0]} + {1'b0, add_power[31:0]};
  assign sum_high = {1'b0, old_sum[63:32]} + {1'b0, add_power[63:32]};

  always_comb begin
    new_sum[31:0] = sum_low[32] ? 32'hFFFF_FFFF : sum_low[31:0];
    new_sum[63:32] = sum_high[32] ? 32'hFFFF_FFFF : sum_high[31:0];
    if (add_zero) begin
      new_sum = 64'd0;
    end
  end

  // BANK PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else if (clear_busy) begin
      bank_enable <= 1'b1;
      bank_write <= 1'b1;
    end else if (slot) begin
      bank_enable <= grant_valid;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= add_valid;
      bank_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_busy) begin
      bank_addr <= clear_addr;
    end else if (slot) begin
      bank_addr <= grant_addr;
    end else begin
      bank_addr <= add_addr;
    end
  end

  // The write data register is also the forwarding source, so it changes only with a write.
  always_ff @(posedge clk) begin
    if (clear_busy) begin
      bank_wdata <= 64'd0;
    end else if (compute) begin
      bank_wdata <= new_sum;
    end
  end

  // WRITE STAGE
  logic       write_valid;
  logic       write_last;
  logic [2:0] write_carrier;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute && !add_peak;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      write_last <= add_last;
      write_carrier <= add_addr[8:6];
    end
  end

  // RESULTS
  assign result_valid = compute && add_peak;
  assign result_addr = add_addr;
  assign result_zero = add_zero;
  assign result_data = old_sum;
  assign sat_set = compute && !add_peak && (sum_low[32] || sum_high[32]);
  assign sat_carrier = add_addr[8:6];
  assign done = write_valid && write_last;
  assign done_carrier = write_carrier;
  assign busy = read_valid || add_valid || write_valid || bank_enable;

endmodule
