// Line list of one carrier: the highest score, then the three highest ranks of the others.
module peak_top4 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             insert,
  input  logic [73:0]      key,
  output logic [3:0][74:0] entry
);

  // A key is {background, score, ~bin} and an entry {rank, score, ~bin}.
  // Entry 0 compares {score, ~bin} and entries 1 to 3 compare {rank, ~bin}.
  // An empty entry holds 0, which any line beats with its score of at least 1
  // and its rank of at least 3.
  // The rank is the score less the background, offset by 2^33 so that it
  // compares unsigned. With every bin below 2^32 the score is at most
  // 2^33 - 2 and so is the background, so the difference stays in
  // -(2^33 - 3) to 2^33 - 2 and the rank in 3 to 2^34 - 2.
  logic [33:0] rank;
  logic [74:0] ranked;
  logic        beats_top;
  logic [74:0] demoted;
  logic [3:1]  beats;

  assign rank = {1'b1, key[40:8]} - {1'b0, key[73:41]};
  assign ranked = {rank, key[40:0]};
  assign beats_top = key[40:0] > entry[0][40:0];
  assign demoted = beats_top ? entry[0] : ranked;

  always_comb begin
    for (int position = 1; position < 4; position++) begin
      beats[position] = {demoted[74:41], demoted[7:0]} > {entry[position][74:41], entry[position][7:0]};
    end
  end

  // A key that takes entry 0 pushes the old entry 0 into the ranked three.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry <= '0;
    end else if (insert) begin
      if (beats_top) begin
        entry[0] <= ranked;
      end
      if (beats[1]) begin
        entry[1] <= demoted;
      end
      if (beats[1]) begin
        entry[2] <= entry[1];
      end else if (beats[2]) begin
        entry[2] <= demoted;
      end
      if (beats[2]) begin
        entry[3] <= entry[2];
      end else if (beats[3]) begin
        entry[3] <= demoted;
      end
    end
  end

endmodule
