// Local-maximum test and score of one bin from its two neighbours.
module peak_local_max (
  input  logic        enable,
  input  logic [31:0] left_value,
  input  logic [31:0] centre_value,
  input  logic [31:0] right_value,
  input  logic [7:0]  bin,
  output logic        key_valid,
  output logic [40:0] key
);

  // NEIGHBOUR COMPARISONS
  logic        rising;
  logic        holding;
  logic [31:0] larger;
  logic [32:0] score;

  assign rising = centre_value > left_value;
  assign holding = centre_value >= right_value;
  assign larger = (left_value >= right_value) ? left_value : right_value;

  // SCORE, LOWER BIN WINS A TIE
  assign score = {1'b0, centre_value} + {1'b0, larger};
  assign key_valid = enable && rising && holding;
  assign key = {score, ~bin};

endmodule
