// Refiner tap of one carrier with the running mean removed.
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

  // SELECT ALIGNMENT
  // The envelope arrives one cycle after the select that applies to it, and
  // the select is held one cycle to meet it.
  logic [3:0] select_held;
  logic [3:0] select_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_held <= '0;
      select_last <= '0;
    end else begin
      select_held <= select;
      select_last <= select_held;
    end
  end

  // RUNNING MEAN
  logic                      enabled;
  logic [TAG_W-1:0]          carrier;
  logic                      take;
  logic                      reselect;
  logic                      primed;
  logic                      seeded;
  logic [ACCUMULATOR_W-1:0]  accumulator;
  logic [POINT_W-2:0]        mean;
  logic signed [POINT_W-1:0] difference;

  assign enabled = select_held[3];
  assign carrier = select_held[TAG_W-1:0];
  assign take = envelope_valid && enabled && envelope_tag == carrier;
  assign reselect = select_held != select_last;
  assign mean = accumulator[ACCUMULATOR_W-1:MEAN_SHIFT];
  assign seeded = primed && !reselect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
      accumulator <= '0;
    end else begin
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
  always_comb begin
    if (seeded) begin
      difference = POINT_W'(envelope) - POINT_W'(mean);
    end else begin
      difference = '0;
    end
  end

  // SCALING AND OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_data <= '0;
    end else begin
      tap_valid <= take;

      if (take) begin
        tap_data <= difference >>> shift;
      end
    end
  end

endmodule
