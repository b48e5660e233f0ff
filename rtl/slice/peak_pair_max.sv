// Local-maximum test, score and background of two neighbouring bins.
module peak_pair_max (
  input  logic        enable_first,
  input  logic        enable_second,
  input  logic        rank_env,
  input  logic        first_rises,
  input  logic [31:0] outer_earlier,
  input  logic [31:0] earlier,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [31:0] later,
  input  logic [31:0] outer_later,
  input  logic [7:0]  first_bin,
  output logic        later_rises,
  output logic        key_valid,
  output logic [73:0] key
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
  logic [31:0] below;
  logic [31:0] above;
  logic [32:0] score;
  logic [7:0]  bin;

  always_comb begin
    if (first_peaks) begin
      centre = first;
      larger = earlier_larger ? earlier : second;
      below = outer_earlier;
      above = later;
      bin = first_bin;
    end else begin
      centre = second;
      larger = first_larger ? first : later;
      below = earlier;
      above = outer_later;
      bin = first_bin + 8'd1;
    end
  end

  assign score = {1'b0, centre} + {1'b0, larger};

  // BACKGROUND, THE BINS TWO AWAY IN MODE_ENV
  logic [32:0] background;

  assign background = rank_env ? ({1'b0, below} + {1'b0, above}) : 33'd0;

  assign key_valid = first_peaks || second_peaks;
  assign key = {background, score, ~bin};

endmodule
