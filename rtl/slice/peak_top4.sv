// Sorted list of the four highest line keys of one carrier.
module peak_top4 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             insert,
  input  logic [40:0]      key,
  output logic [3:0][40:0] entry
);

  // An empty entry holds key 0, which any line beats with its score of at least 1.
  logic [3:0] beats;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      beats[position] = key > entry[position];
    end
  end

  // SHIFT DOWN BELOW THE INSERTION POINT
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry <= '0;
    end else if (insert) begin
      if (beats[0]) begin
        entry[0] <= key;
      end
      if (beats[0]) begin
        entry[1] <= entry[0];
      end else if (beats[1]) begin
        entry[1] <= key;
      end
      if (beats[1]) begin
        entry[2] <= entry[1];
      end else if (beats[2]) begin
        entry[2] <= key;
      end
      if (beats[2]) begin
        entry[3] <= entry[2];
      end else if (beats[3]) begin
        entry[3] <= key;
      end
    end
  end

endmodule
