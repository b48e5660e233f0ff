// Local-maximum test and score of two neighbouring bins.
module peak_pair_max (
  input  logic        enable_first,
  input  logic        enable_second,
  input  logic        first_rises,
  input  logic [31:0] earlier,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [31:0] later,
  input  logic [7:0]  first_bin,
  output logic        later_rises,
  output logic        key_valid,
  output logic [40:0] key
);

  // One adder serves both bins, because two neighbours cannot both be local maxima.
  // Whether the first bin rises above the earlier one was found with the
  // previous pair, where they were the second and the later bin.
  logic        first_holds;
  logic        second_holds;
  logic        first_peaks;
  logic        second_peaks;
  logic        earlier_larger;
  logic        first_larger;

  assign first_holds = first >= second;
  assign second_holds = second >= later;
  assign first_peaks = enable_first && first_rises && first_holds;
  assign second_peaks = enable_second && !first_holds && second_holds;
  assign earlier_larger = earlier >= second;
  assign first_larger = first >= later;
  assign later_rises = !second_holds;

  // SCORE, LOWER BIN WINS A TIE
  logic [31:0] centre;
  logic [31:0] larger;
  logic [32:0] score;
  logic [7:0]  bin;

  always_comb begin
    if (first_peaks) begin
      centre = first;
      larger = earlier_larger ? earlier : second;
      bin = first_bin;
    end else begin
      centre = second;
      larger = first_larger ? first : later;
      bin = first_bin + 8'd1;
    end
  end

  assign score = {1'b0, centre} + {1'b0, larger};
  assign key_valid = first_peaks || second_peaks;
  assign key = {score, ~bin};

endmodule
