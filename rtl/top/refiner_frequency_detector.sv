// Block cross-product frequency detector that aids refiner acquisition.
module refiner_frequency_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] product,       // tap * (-sin) in cycle 2, tap * cos in cycle 3
  input  logic               add_quadrature, // cycle 2
  input  logic               add_inphase,   // cycle 3
  input  logic               block_end,     // cycle 3, last sample of a block
  input  logic               tracking,
  input  logic        [3:0]  fll_kf,
  output logic               multiply,      // cycles 5 and 6
  output logic signed [15:0] multiplicand,
  output logic signed [15:0] multiplier,
  output logic signed [47:0] term,
  output logic               term_add,      // cycle 9
  output logic               term_clamp     // cycle 10
);

  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [31:0] first_product;
  logic signed [31:0] cross_product;
  logic        [8:4]  ending;             // block end in cycles 4 to 8
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  assign scaled_i = sum_i[33:12];
  assign scaled_q = sum_q[33:12];

  // BLOCK END PIPE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= '0;
      term_add <= 1'b0;
      term_clamp <= 1'b0;
    end
    else if (start) begin
      ending <= '0;
      term_add <= 1'b0;
      term_clamp <= 1'b0;
    end
    else begin
      ending <= {ending[7:4], add_inphase && block_end};
      term_add <= ending[8] && !tracking;
      term_clamp <= term_add;
    end
  end

  // BLOCK SUMS AND PHASORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      current_i <= '0;
      current_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end
    else if (start) begin
      sum_i <= '0;
      sum_q <= '0;
      current_i <= '0;
      current_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end
    else if (add_quadrature) begin
      sum_q <= sum_q + 34'(product);
    end
    else if (add_inphase) begin
      sum_i <= sum_i + 34'(product);
    end
    else if (ending[4]) begin
      current_i <= saturate16(scaled_i);
      current_q <= saturate16(scaled_q);
      previous_i <= current_i;
      previous_q <= current_q;
      sum_i <= '0;
      sum_q <= '0;
    end
  end

  // CROSS PRODUCT ON THE LOOP'S MULTIPLIER
  // bq * pi in cycle 5 and bi * pq in cycle 6.
  assign multiply = ending[5] || ending[6];
  assign multiplicand = ending[5] ? current_q : current_i;
  assign multiplier = ending[5] ? previous_i : previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= '0;
      cross_product <= '0;
      term <= '0;
    end
    else begin
      if (ending[6]) begin
        first_product <= product;
      end
      if (ending[7]) begin
        cross_product <= first_product - product;
      end
      if (ending[8]) begin
        term <= 48'(cross_product) <<< fll_kf;
      end
    end
  end

endmodule
