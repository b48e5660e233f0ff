// Three-entry queue of one lane's final-pass words; the oldest word for the arbitrating bank goes first.
module acc_lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        slot_bank,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [2:0]  in_carrier,
  input  logic [6:0]  in_pair,
  input  logic [63:0] in_power,
  input  logic        in_last,
  output logic        head_valid,
  output logic [8:0]  head_addr,
  output logic [63:0] head_power,
  output logic        head_last,
  input  logic        pop,
  output logic        empty
);

  localparam int DEPTH = 3;

  // ENTRIES, OLDEST AT INDEX 0
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       bank;
  logic [DEPTH-1:0][8:0]  addr;
  logic [DEPTH-1:0][63:0] power;
  logic [DEPTH-1:0]       last;

  // INCOMING WORD
  logic       push;
  logic       in_bank;
  logic [8:0] in_addr;

  assign push = in_valid && in_ready;
  assign in_bank = ^{in_carrier, in_pair};
  assign in_addr = {in_carrier, in_pair[6:1]};

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      valid[index] = (2'(index) < count);
    end
  end

  // OLDEST ENTRY FOR THE BANK THAT ARBITRATES NOW
  // Words of one bank keep their order, so updates of one word never swap.
  logic [1:0] chosen;
  logic       found;

  always_comb begin
    chosen = 2'd0;
    found = 1'b0;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (valid[index] && bank[index] == slot_bank) begin
        chosen = 2'(index);
        found = 1'b1;
      end
    end
  end

  // A frame's last word that overtakes an older word hands its mark to that
  // word, which is then the frame's last write.
  assign head_valid = found;
  assign head_addr = addr[chosen];
  assign head_power = power[chosen];
  assign head_last = last[chosen] && (chosen == 2'd0);
  assign empty = (count == 2'd0);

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
      in_ready <= !hold && (count_next != 2'(DEPTH));
    end
  end

  // SHIFT ABOVE THE POPPED ENTRY, APPEND THE NEW WORD
  logic [1:0] append;

  assign append = pop ? count - 2'd1 : count;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop && 2'(index) >= chosen && index < DEPTH - 1) begin
        bank[index] <= bank[index + 1];
        addr[index] <= addr[index + 1];
        power[index] <= power[index + 1];
        last[index] <= last[index + 1];
      end
      if (pop && last[chosen] && chosen != 2'd0 && 2'(index) == chosen - 2'd1) begin
        last[index] <= 1'b1;
      end
      if (push && 2'(index) == append) begin
        bank[index] <= in_bank;
        addr[index] <= in_addr;
        power[index] <= in_power;
        last[index] <= in_last;
      end
    end
  end

endmodule
