// Per-carrier power-of-two gain with rounding and 12-bit saturation.
module front_gain
  import uvira_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [TAG_W-1:0]           in_tag,
  input  logic signed [SAMPLE_W-1:0] in_i,
  input  logic signed [SAMPLE_W-1:0] in_q,
  input  logic [1:0]                 mode,
  input  logic [4*CARRIERS-1:0]      gain,
  output logic                       out_valid,
  output logic [TAG_W-1:0]           out_tag,
  output logic [1:0]                 out_mode,
  output logic signed [SAMPLE_W-1:0] out_i,
  output logic signed [SAMPLE_W-1:0] out_q
);

  // STAGE 1: EXPONENT LOOKUP
  logic                       lookup_valid;
  logic [TAG_W-1:0]           lookup_tag;
  logic [1:0]                 lookup_mode;
  logic signed [3:0]          lookup_exponent;
  logic signed [SAMPLE_W-1:0] lookup_i;
  logic signed [SAMPLE_W-1:0] lookup_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= in_tag;
    lookup_mode <= mode;
    lookup_exponent <= gain[4*in_tag +: 4];
    lookup_i <= in_i;
    lookup_q <= in_q;
  end

  // STAGE 2: SHIFT, ROUND, SATURATE
  // One right shift serves both signs of g: x * 2^8 shifted right by 7 - g is
  // x * 2^(g+1), truncated when g < 0. Adding 1 and halving then gives
  // x << g for g >= 0 and the rounded x >>> -g for g < 0.
  localparam int WIDE_W = SAMPLE_W + 8;
  localparam logic signed [WIDE_W-1:0] SAMPLE_HIGH = 2047;
  localparam logic signed [WIDE_W-1:0] SAMPLE_LOW = -2048;

  function automatic logic signed [SAMPLE_W-1:0] apply_gain(
    input logic signed [SAMPLE_W-1:0] sample,
    input logic signed [3:0]          exponent
  );
    logic signed [WIDE_W-1:0] widened;
    logic signed [WIDE_W-1:0] doubled;
    logic signed [WIDE_W-1:0] shifted;
    logic [3:0]               right;

    widened = {sample, 8'd0};
    right = {exponent[3], ~exponent[2:0]};
    doubled = widened >>> right;
    shifted = (doubled + WIDE_W'(1)) >>> 1;

    if (shifted > SAMPLE_HIGH) begin
      return SAMPLE_HIGH[SAMPLE_W-1:0];
    end else if (shifted < SAMPLE_LOW) begin
      return SAMPLE_LOW[SAMPLE_W-1:0];
    end else begin
      return shifted[SAMPLE_W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= lookup_tag;
    out_mode <= lookup_mode;
    out_i <= apply_gain(lookup_i, lookup_exponent);
    out_q <= apply_gain(lookup_q, lookup_exponent);
  end

endmodule
