// Complex multiplier of the lane, with a squarer for the final pass.
module lane_multiplier (
  input  logic               clk,
  input  logic               power_mode,         // squares summed instead of a twiddle product
  input  logic signed [15:0] sum_re,             // s, used in power mode
  input  logic signed [15:0] sum_im,
  input  logic signed [16:0] difference_re,      // d
  input  logic signed [16:0] difference_im,
  input  logic signed [15:0] weight_re,          // W.re
  input  logic signed [16:0] weight_difference,  // W.im - W.re
  input  logic signed [16:0] weight_sum,         // W.re + W.im
  output logic signed [31:0] result_re,          // d.re W.re - d.im W.im + 2^14, or |s|^2 unsigned in power mode
  output logic signed [31:0] result_im           // d.re W.im + d.im W.re + 2^14, or |d|^2 unsigned in power mode
);

  logic signed [17:0] common_left;
  logic signed [15:0] common_right;
  logic signed [16:0] im_left;
  logic signed [16:0] im_right;
  logic signed [16:0] re_left;
  logic signed [16:0] re_right;
  logic signed [16:0] square_operand;
  logic               power_operands;
  logic signed [31:0] product_common;
  logic signed [31:0] product_im;
  logic signed [31:0] product_re;
  logic [30:0]        product_square;
  logic [30:2]        square_high;
  logic               square_low;
  logic               power_products;
  logic signed [33:0] full_common;
  logic signed [33:0] full_im;
  logic signed [33:0] full_re;
  logic signed [33:0] full_square;
  logic signed [31:0] rounding;
  logic signed [31:0] im_addend;

  // OPERAND REGISTERS
  // With a twiddle, common = W.re (d.re + d.im), im = d.re (W.im - W.re) and
  // re = d.im (W.re + W.im), giving re = common - re and im = common + im.
  // With power, common = s.re^2, re = -s.im^2, im = d.re^2 and the squarer
  // gives d.im^2.
  always_ff @(posedge clk) begin
    power_operands <= power_mode;
    im_left <= difference_re;
    square_operand <= difference_im;
    if (power_mode) begin
      common_left <= 18'(sum_re);
      common_right <= sum_re;
      im_right <= difference_re;
      re_left <= 17'(sum_im);
      re_right <= -17'(sum_im);
    end else begin
      common_left <= 18'(difference_re) + 18'(difference_im);
      common_right <= weight_re;
      im_right <= weight_difference;
      re_left <= difference_im;
      re_right <= weight_sum;
    end
  end

  // PRODUCTS
  // Each product fits 32 bits, since |d| <= 2^15 per part and |W.im -/+ W.re| < 46341.
  assign full_common = common_left * common_right;
  assign full_im = im_left * im_right;
  assign full_re = re_left * re_right;
  assign full_square = square_operand * square_operand;

  always_ff @(posedge clk) begin
    power_products <= power_operands;
    product_common <= full_common[31:0];
    product_im <= full_im[31:0];
    product_re <= full_re[31:0];
    square_high <= full_square[30:2];
    square_low <= full_square[0];
  end

  // Bit 1 of a square is always 0, so it has no register.
  assign product_square = {square_high, 1'b0, square_low};

  // SUMS
  // 32 bits hold both. A twiddle sum stays below 2^31 in magnitude, and a
  // power, at most 2^31, is read as unsigned.
  assign rounding = power_products ? 32'sd0 : 32'sd16384;
  assign im_addend = power_products ? $signed({1'b0, product_square}) : product_common;

  always_ff @(posedge clk) begin
    result_re <= product_common - product_re + rounding;
    result_im <= product_im + im_addend + rounding;
  end

endmodule
