// Two-entry queue of one lane's final-pass words in front of the bank arbiters.
module acc_lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [2:0]  in_carrier,
  input  logic [6:0]  in_pair,
  input  logic [63:0] in_power,
  input  logic        in_last,
  output logic        head_valid,
  output logic        head_bank,
  output logic [8:0]  head_addr,
  output logic [63:0] head_power,
  output logic        head_last,
  input  logic        pop,
  output logic        empty
);

  // ENTRIES
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        bank0;
  logic [8:0]  addr0;
  logic [63:0] power0;
  logic        last0;
  logic        bank1;
  logic [8:0]  addr1;
  logic [63:0] power1;
  logic        last1;

  // INCOMING WORD
  logic       push;
  logic       in_bank;
  logic [8:0] in_addr;

  assign push = in_valid & in_ready;
  assign in_bank = ^{in_carrier, in_pair};
  assign in_addr = {in_carrier, in_pair[6:1]};

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= !hold && (count_next != 2'd2);
    end
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      bank0 <= in_bank;
      addr0 <= in_addr;
      power0 <= in_power;
      last0 <= in_last;
    end else if (pop && count == 2'd2) begin
      bank0 <= bank1;
      addr0 <= addr1;
      power0 <= power1;
      last0 <= last1;
    end
  end

  // SECOND ENTRY
  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      bank1 <= in_bank;
      addr1 <= in_addr;
      power1 <= in_power;
      last1 <= in_last;
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_bank = bank0;
  assign head_addr = addr0;
  assign head_power = power0;
  assign head_last = last0;
  assign empty = (count == 2'd0);

endmodule
