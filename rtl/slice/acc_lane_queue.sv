// Two-entry queue of final-pass words from one lane.
module acc_lane_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             slot_bank,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_carrier,
  input  logic [6:0]       in_pair,
  input  logic [63:0]      in_power,
  input  logic             in_last,
  output logic             head_valid,
  output logic             head_select,
  output logic [1:0][8:0]  entry_addr,
  output logic [1:0][63:0] entry_power,
  output logic             head_last,
  input  logic             pop,
  output logic             next_request,
  input  logic             next_grant,
  output logic             empty
);

  // ENTRIES IN FIXED PLACES, WITH THE PLACE OF THE OLDEST
  logic [1:0] valid;
  logic [1:0] bank;
  logic [1:0] last;
  logic       oldest;

  // INCOMING WORD
  logic       push;
  logic       in_bank;
  logic [8:0] in_addr;

  assign push = in_valid && in_ready;
  assign in_bank = ^{in_carrier, in_pair};
  assign in_addr = {in_carrier, in_pair[6:1]};

  // OLDEST ENTRY FOR THE BANK THAT ARBITRATES NOW
  // Words of one bank keep their order to avoid swapping two updates of one word.
  logic [1:0] match;
  logic       chosen;

  assign match[0] = valid[0] && (bank[0] == slot_bank);
  assign match[1] = valid[1] && (bank[1] == slot_bank);
  assign chosen = (match == 2'b11) ? oldest : match[1];

  // A frame's last word that overtakes an older word hands its mark to that
  // word, which is then the frame's last write.
  assign head_valid = |match;
  assign head_select = chosen;
  assign head_last = last[chosen] && (!valid[!chosen] || oldest == chosen);
  assign empty = (valid == 2'b00);

  // PLACES AFTER THIS CYCLE
  logic [1:0] remain;
  logic       target;
  logic [1:0] valid_next;
  logic [1:0] bank_next;

  assign remain[0] = valid[0] && !(pop && chosen == 1'b0);
  assign remain[1] = valid[1] && !(pop && chosen == 1'b1);
  assign target = remain[0];

  always_comb begin
    valid_next = remain;
    bank_next = bank;
    if (push) begin
      valid_next[target] = 1'b1;
      bank_next[target] = in_bank;
    end
  end

  // The other bank arbitrates in the next cycle. A lane that the arbiter will
  // serve then may take a word into a full queue.
  assign next_request = (valid_next[0] && bank_next[0] != slot_bank) || (valid_next[1] && bank_next[1] != slot_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
      oldest <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      if (push) begin
        oldest <= remain[!target] ? !target : target;
      end else if (pop) begin
        oldest <= !chosen;
      end
      in_ready <= !hold && (valid_next != 2'b11 || next_grant);
    end
  end

  // The ready flop must never let a word into a queue that keeps both entries.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && remain == 2'b11));

  // ENTRY CONTENTS
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (pop && last[chosen] && chosen != 1'(index) && !head_last) begin
        last[index] <= 1'b1;
      end
      if (push && target == 1'(index)) begin
        bank[index] <= in_bank;
        entry_addr[index] <= in_addr;
        entry_power[index] <= in_power;
        last[index] <= in_last;
      end
    end
  end

endmodule
