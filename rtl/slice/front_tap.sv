// Refiner tap: one carrier's envelope with its running mean removed, scaled.
module front_tap
  import uvira_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               select,
  input  logic [3:0]               shift,
  input  logic                     envelope_valid,
  input  logic [TAG_W-1:0]         envelope_tag,
  input  logic [POINT_W-2:0]       envelope,
  output logic                     tap_valid,
  output logic signed [POINT_W-1:0] tap_data
);

  localparam int MEAN_SHIFT = 6;
  localparam int ACCUMULATOR_W = POINT_W - 1 + MEAN_SHIFT;

  logic                     enabled;
  logic [TAG_W-1:0]         carrier;
  logic                     take;
  logic [3:0]               select_last;
  logic                     reselect;
  logic                     primed;
  logic                     seeded;
  logic [ACCUMULATOR_W-1:0] accumulator;
  logic [POINT_W-2:0]       mean;

  assign enabled = select[3];
  assign carrier = select[TAG_W-1:0];
  assign take = envelope_valid && enabled && envelope_tag == carrier;
  assign reselect = select != select_last;
  assign mean = accumulator[ACCUMULATOR_W-1:MEAN_SHIFT];
  assign seeded = primed && !reselect;

  // RUNNING MEAN
  logic                      difference_valid;
  logic signed [POINT_W-1:0] difference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_last <= '0;
      primed <= 1'b0;
      accumulator <= '0;
      difference_valid <= 1'b0;
    end else begin
      select_last <= select;
      difference_valid <= take;

      if (take) begin
        primed <= 1'b1;
      end else if (reselect || !enabled) begin
        primed <= 1'b0;
      end

      if (take && !seeded) begin
        accumulator <= {envelope, MEAN_SHIFT'(0)};
      end else if (take) begin
        accumulator <= accumulator + ACCUMULATOR_W'(envelope) - ACCUMULATOR_W'(mean);
      end
    end
  end

  // The first sample after a change seeds the mean and gives 0.
  always_ff @(posedge clk) begin
    if (seeded) begin
      difference <= POINT_W'(envelope) - POINT_W'(mean);
    end else begin
      difference <= '0;
    end
  end

  // SCALING AND OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_data <= '0;
    end else begin
      tap_valid <= difference_valid;

      if (difference_valid) begin
        tap_data <= difference >>> shift;
      end
    end
  end

endmodule
