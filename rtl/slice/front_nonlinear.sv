// Squared envelope, square or fourth power of the gained sample.
module front_nonlinear
  import uvira_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [TAG_W-1:0]           in_tag,
  input  logic [1:0]                 in_mode,
  input  logic signed [SAMPLE_W-1:0] in_i,
  input  logic signed [SAMPLE_W-1:0] in_q,
  output logic                       envelope_valid,
  output logic [TAG_W-1:0]           envelope_tag,
  output logic [POINT_W-2:0]         envelope,
  output logic                       out_valid,
  output logic [TAG_W-1:0]           out_tag,
  output logic signed [POINT_W-1:0]  out_i,
  output logic signed [POINT_W-1:0]  out_q
);

  localparam int SQUARE_W = 2 * SAMPLE_W - 1;
  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int QUAD_W = 2 * POINT_W + 2;
  localparam int SCALED_W = QUAD_W - 11;
  localparam logic [PRODUCT_W-1:0] ENVELOPE_HIGH = 32767;
  localparam logic signed [PRODUCT_W:0] POINT_HIGH = 32767;
  localparam logic signed [PRODUCT_W:0] POINT_LOW = -32768;
  localparam logic signed [SCALED_W-1:0] SCALED_HIGH = 32767;
  localparam logic signed [SCALED_W-1:0] SCALED_LOW = -32768;

  // STAGE 3: HOLD
  // The gained sample waits one cycle here, where it is narrowest, so that the
  // output still lands eight cycles after the pins.
  logic                       hold_valid;
  logic [TAG_W-1:0]           hold_tag;
  logic [1:0]                 hold_mode;
  logic signed [SAMPLE_W-1:0] hold_i;
  logic signed [SAMPLE_W-1:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_tag <= in_tag;
    hold_mode <= in_mode;
    hold_i <= in_i;
    hold_q <= in_q;
  end

  // STAGE 4: PRODUCTS
  // I*I and Q*Q lie in [0, 2^22], so 23 unsigned bits hold them.
  logic                        product_valid;
  logic [TAG_W-1:0]            product_tag;
  logic [1:0]                  product_mode;
  logic [SQUARE_W-1:0]         product_ii;
  logic [SQUARE_W-1:0]         product_qq;
  logic [SQUARE_W-1:2]         square_ii_high;
  logic [SQUARE_W-1:2]         square_qq_high;
  logic                        square_ii_low;
  logic                        square_qq_low;
  logic [SQUARE_W-1:0]         square_ii;
  logic [SQUARE_W-1:0]         square_qq;
  logic signed [PRODUCT_W-1:0] product_iq;

  assign square_ii = SQUARE_W'(hold_i * hold_i);
  assign square_qq = SQUARE_W'(hold_q * hold_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= hold_tag;
    product_mode <= hold_mode;
    square_ii_high <= square_ii[SQUARE_W-1:2];
    square_qq_high <= square_qq[SQUARE_W-1:2];
    square_ii_low <= square_ii[0];
    square_qq_low <= square_qq[0];
    product_iq <= hold_i * hold_q;
  end

  // Bit 1 of a square is always 0, so it has no register.
  assign product_ii = {square_ii_high, 1'b0, square_ii_low};
  assign product_qq = {square_qq_high, 1'b0, square_qq_low};

  // STAGE 5: ENVELOPE AND SQUARE, SATURATED
  logic [PRODUCT_W-1:0]      envelope_sum;
  logic signed [PRODUCT_W:0] square_real;
  logic signed [PRODUCT_W:0] square_imag;
  logic [1:0]                square_mode;
  logic signed [POINT_W-1:0] square_real_point;
  logic signed [POINT_W-1:0] square_imag_point;

  assign envelope_sum = PRODUCT_W'(product_ii) + PRODUCT_W'(product_qq);
  assign square_real = (PRODUCT_W+1)'(product_ii) - (PRODUCT_W+1)'(product_qq);
  assign square_imag = {product_iq, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      envelope_valid <= 1'b0;
    end else begin
      envelope_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    envelope_tag <= product_tag;
    square_mode <= product_mode;

    if (envelope_sum > ENVELOPE_HIGH) begin
      envelope <= '1;
    end else begin
      envelope <= envelope_sum[POINT_W-2:0];
    end

    if (square_real > POINT_HIGH) begin
      square_real_point <= POINT_HIGH[POINT_W-1:0];
    end else if (square_real < POINT_LOW) begin
      square_real_point <= POINT_LOW[POINT_W-1:0];
    end else begin
      square_real_point <= square_real[POINT_W-1:0];
    end

    if (square_imag > POINT_HIGH) begin
      square_imag_point <= POINT_HIGH[POINT_W-1:0];
    end else if (square_imag < POINT_LOW) begin
      square_imag_point <= POINT_LOW[POINT_W-1:0];
    end else begin
      square_imag_point <= square_imag[POINT_W-1:0];
    end
  end

  // STAGE 6: MODE SELECTION AND QUAD SUM
  logic                      pass_valid;
  logic [TAG_W-1:0]          pass_tag;
  logic                      pass_quad;
  logic signed [POINT_W-1:0] pass_i;
  logic signed [POINT_W-1:0] pass_q;
  logic signed [POINT_W:0]   quad_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= envelope_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_tag <= envelope_tag;
    pass_quad <= square_mode == MODE_QUAD;
    quad_sum <= square_real_point + square_imag_point;

    if (square_mode == MODE_SQ || square_mode == MODE_QUAD) begin
      pass_i <= square_real_point;
      pass_q <= square_imag_point;
    end else begin
      pass_i <= {1'b0, envelope};
      pass_q <= '0;
    end
  end

  // STAGE 7: QUAD PRODUCTS, ROUNDED AND SATURATED, AND OUTPUT
  // With a = a16 and b = b16, a*a - b*b and 2*a*b = (a + b)^2 - a*a - b*b come
  // from three squares, and both lie in [-2^30, 2^30].
  logic signed [QUAD_W-1:0]   square_a;
  logic signed [QUAD_W-1:0]   square_b;
  logic signed [QUAD_W-1:0]   square_sum;
  logic signed [QUAD_W-1:0]   quad_real;
  logic signed [QUAD_W-1:0]   quad_cross;
  logic signed [SCALED_W-1:0] scaled_real;
  logic signed [SCALED_W-1:0] scaled_cross;

  assign square_a = pass_i * pass_i;
  assign square_b = pass_q * pass_q;
  assign square_sum = quad_sum * quad_sum;
  assign quad_real = square_a - square_b + QUAD_W'(512);
  assign quad_cross = square_sum - square_a - square_b + QUAD_W'(512);
  assign scaled_real = quad_real[QUAD_W-2:10];
  assign scaled_cross = quad_cross[QUAD_W-2:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= pass_tag;

    if (!pass_quad) begin
      out_i <= pass_i;
    end else if (scaled_real > SCALED_HIGH) begin
      out_i <= SCALED_HIGH[POINT_W-1:0];
    end else if (scaled_real < SCALED_LOW) begin
      out_i <= SCALED_LOW[POINT_W-1:0];
    end else begin
      out_i <= scaled_real[POINT_W-1:0];
    end

    if (!pass_quad) begin
      out_q <= pass_q;
    end else if (scaled_cross > SCALED_HIGH) begin
      out_q <= SCALED_HIGH[POINT_W-1:0];
    end else if (scaled_cross < SCALED_LOW) begin
      out_q <= SCALED_LOW[POINT_W-1:0];
    end else begin
      out_q <= scaled_cross[POINT_W-1:0];
    end
  end

endmodule
