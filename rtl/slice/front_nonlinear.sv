// Squared envelope, square or fourth power of the gained sample.
module front_nonlinear
  import uvira_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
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

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int QUAD_W = 2 * POINT_W;
  localparam logic [PRODUCT_W-1:0] ENVELOPE_HIGH = 32767;
  localparam logic signed [PRODUCT_W:0] POINT_HIGH = 32767;
  localparam logic signed [PRODUCT_W:0] POINT_LOW = -32768;
  localparam logic signed [QUAD_W-1:0] QUAD_HIGH = 32767;
  localparam logic signed [QUAD_W-1:0] QUAD_LOW = -32768;

  // STAGE 3: PRODUCTS
  logic                        product_valid;
  logic [TAG_W-1:0]            product_tag;
  logic [1:0]                  product_mode;
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= in_tag;
    product_mode <= in_mode;
    product_ii <= in_i * in_i;
    product_qq <= in_q * in_q;
    product_iq <= in_i * in_q;
  end

  // STAGE 4: ENVELOPE AND SQUARE, SATURATED
  logic [PRODUCT_W-1:0]      envelope_sum;
  logic signed [PRODUCT_W:0] square_real;
  logic signed [PRODUCT_W:0] square_imag;
  logic [1:0]                square_mode;
  logic signed [POINT_W-1:0] square_real_point;
  logic signed [POINT_W-1:0] square_imag_point;

  assign envelope_sum = product_ii + product_qq;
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

  // QUAD REGISTER CLOCK GATE
  logic pass_valid;
  logic [1:0] pass_mode;
  logic quad_enable;
  logic quad_clk;

  assign quad_enable = (envelope_valid && square_mode == MODE_QUAD) || (pass_valid && pass_mode == MODE_QUAD) || !rst_n;

  clock_gate u_quad_gate (
    .clk(clk),
    .enable(quad_enable),
    .scan_en(scan_en),
    .gclk(quad_clk)
  );

  // STAGE 5: MODE SELECTION, QUAD SUM AND DIFFERENCE
  logic [TAG_W-1:0]          pass_tag;
  logic signed [POINT_W-1:0] pass_i;
  logic signed [POINT_W-1:0] pass_q;
  logic signed [POINT_W:0]   quad_sum;
  logic signed [POINT_W:0]   quad_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= envelope_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_tag <= envelope_tag;
    pass_mode <= square_mode;

    if (square_mode == MODE_SQ || square_mode == MODE_QUAD) begin
      pass_i <= square_real_point;
      pass_q <= square_imag_point;
    end else begin
      pass_i <= {1'b0, envelope};
      pass_q <= '0;
    end
  end

  always_ff @(posedge quad_clk) begin
    quad_sum <= square_real_point + square_imag_point;
    quad_difference <= square_real_point - square_imag_point;
  end

  // STAGE 6: QUAD PRODUCTS
  logic                      delay_valid;
  logic [TAG_W-1:0]          delay_tag;
  logic [1:0]                delay_mode;
  logic signed [POINT_W-1:0] delay_i;
  logic signed [POINT_W-1:0] delay_q;
  logic signed [QUAD_W-1:0]  quad_real;
  logic signed [QUAD_W-1:0]  quad_cross;
  logic signed [QUAD_W+1:0]  quad_real_full;

  // a16*a16 - b16*b16 lies in [-2^30, 2^30], so the low 32 bits are exact
  assign quad_real_full = quad_sum * quad_difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_tag <= pass_tag;
    delay_mode <= pass_mode;
    delay_i <= pass_i;
    delay_q <= pass_q;
  end

  always_ff @(posedge quad_clk) begin
    quad_real <= quad_real_full[QUAD_W-1:0];
    quad_cross <= pass_i * pass_q;
  end

  // STAGE 7: QUAD ROUNDING AND OUTPUT
  logic signed [QUAD_W-1:0] quad_real_scaled;
  logic signed [QUAD_W-1:0] quad_cross_scaled;

  assign quad_real_scaled = (quad_real + QUAD_W'(512)) >>> 10;
  assign quad_cross_scaled = (quad_cross + QUAD_W'(256)) >>> 9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= delay_tag;

    if (delay_mode != MODE_QUAD) begin
      out_i <= delay_i;
    end else if (quad_real_scaled > QUAD_HIGH) begin
      out_i <= QUAD_HIGH[POINT_W-1:0];
    end else if (quad_real_scaled < QUAD_LOW) begin
      out_i <= QUAD_LOW[POINT_W-1:0];
    end else begin
      out_i <= quad_real_scaled[POINT_W-1:0];
    end

    if (delay_mode != MODE_QUAD) begin
      out_q <= delay_q;
    end else if (quad_cross_scaled > QUAD_HIGH) begin
      out_q <= QUAD_HIGH[POINT_W-1:0];
    end else if (quad_cross_scaled < QUAD_LOW) begin
      out_q <= QUAD_LOW[POINT_W-1:0];
    end else begin
      out_q <= quad_cross_scaled[POINT_W-1:0];
    end
  end

endmodule
