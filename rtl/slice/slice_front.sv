// Front end of a slice.
module slice_front
  import uvira_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [TAG_W-1:0]           in_tag,
  input  logic [SAMPLE_W-1:0]        in_i,
  input  logic [SAMPLE_W-1:0]        in_q,
  input  logic [1:0]                 mode,
  input  logic [4*CARRIERS-1:0]      gain,
  input  logic                       est_start,
  input  logic [15:0]                silence,
  input  logic [7:0]                 tap_sel,
  input  logic [11:0]                tap_shift,
  output logic                       nl_valid,
  output logic [TAG_W-1:0]           nl_tag,
  output logic [POINT_W-1:0]         nl_i,
  output logic [POINT_W-1:0]         nl_q,
  output logic                       est_busy,
  output logic                       est_gain_we,
  output logic [TAG_W-1:0]           est_gain_carrier,
  output logic [3:0]                 est_gain,
  output logic [1:0]                 tap_valid,
  output logic [2*POINT_W-1:0]       tap_data
);

  // INGRESS REGISTERS
  logic                       ingress_valid;
  logic [TAG_W-1:0]           ingress_tag;
  logic signed [SAMPLE_W-1:0] ingress_i;
  logic signed [SAMPLE_W-1:0] ingress_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingress_tag <= in_tag;
    ingress_i <= in_i;
    ingress_q <= in_q;
  end

  // GAIN
  logic                       gained_valid;
  logic [TAG_W-1:0]           gained_tag;
  logic [1:0]                 gained_mode;
  logic signed [SAMPLE_W-1:0] gained_i;
  logic signed [SAMPLE_W-1:0] gained_q;

  front_gain u_gain (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(ingress_valid),
    .in_tag(ingress_tag),
    .in_i(ingress_i),
    .in_q(ingress_q),
    .mode(mode),
    .gain(gain),
    .out_valid(gained_valid),
    .out_tag(gained_tag),
    .out_mode(gained_mode),
    .out_i(gained_i),
    .out_q(gained_q)
  );

  // NONLINEAR UNIT
  logic                     envelope_valid;
  logic [TAG_W-1:0]         envelope_tag;
  logic [POINT_W-2:0]       envelope;
  logic signed [POINT_W-1:0] nonlinear_i;
  logic signed [POINT_W-1:0] nonlinear_q;

  front_nonlinear u_nonlinear (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(gained_valid),
    .in_tag(gained_tag),
    .in_mode(gained_mode),
    .in_i(gained_i),
    .in_q(gained_q),
    .envelope_valid(envelope_valid),
    .envelope_tag(envelope_tag),
    .envelope(envelope),
    .out_valid(nl_valid),
    .out_tag(nl_tag),
    .out_i(nonlinear_i),
    .out_q(nonlinear_q)
  );

  assign nl_i = nonlinear_i;
  assign nl_q = nonlinear_q;

  // POWER ESTIMATE
  front_estimate u_estimate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(est_start),
    .silence(silence),
    .in_valid(ingress_valid),
    .in_tag(ingress_tag),
    .in_i(ingress_i),
    .in_q(ingress_q),
    .busy(est_busy),
    .gain_we(est_gain_we),
    .gain_carrier(est_gain_carrier),
    .gain_value(est_gain)
  );

  // REFINER TAPS
  genvar k;

  generate
    for (k = 0; k < 2; k++) begin : g_tap
      logic signed [POINT_W-1:0] data;

      front_tap u_tap (
        .clk(clk),
        .rst_n(rst_n),
        .select(tap_sel[4*k +: 4]),
        .shift(tap_shift[8*k +: 4]),
        .envelope_valid(envelope_valid),
        .envelope_tag(envelope_tag),
        .envelope(envelope),
        .tap_valid(tap_valid[k]),
        .tap_data(data)
      );

      assign tap_data[POINT_W*k +: POINT_W] = data;
    end
  endgenerate

endmodule
