// Lock windows, gear and lock state of the refiner.
module refiner_lock_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] inphase,      // tap * cos, cycle 3
  input  logic               accumulate,   // cycle 3
  input  logic               window_end,   // cycle 3, last sample of a window
  output logic               tracking,
  output logic               locked,
  output logic signed [15:0] level
);

  localparam logic signed [15:0] LOCK_LEVEL = 16'sd10;
  localparam logic signed [15:0] UNLOCK_LEVEL = 16'sd6;
  localparam logic [1:0] CONFIRM_WINDOWS = 2'd3;

  logic signed [38:0] sum;
  logic               judge;
  logic        [1:0]  confirm;
  logic signed [15:0] window_level;

  assign window_level = sum[38:23];

  // WINDOW SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      judge <= 1'b0;
    end
    else if (start) begin
      sum <= '0;
      judge <= 1'b0;
    end
    else begin
      judge <= accumulate && window_end;
      if (accumulate) begin
        sum <= sum + 39'(inphase);
      end
      else if (judge) begin
        sum <= '0;
      end
    end
  end

  // WINDOW VERDICT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      tracking <= 1'b0;
      confirm <= '0;
      locked <= 1'b0;
    end
    else if (start) begin
      level <= '0;
      tracking <= 1'b0;
      confirm <= '0;
      locked <= 1'b0;
    end
    else if (judge) begin
      level <= window_level;
      if (!tracking) begin
        if (window_level >= LOCK_LEVEL) begin
          tracking <= 1'b1;
          confirm <= '0;
        end
      end
      else if (window_level < UNLOCK_LEVEL) begin
        tracking <= 1'b0;
        confirm <= '0;
        locked <= 1'b0;
      end
      else if (confirm != CONFIRM_WINDOWS) begin
        confirm <= confirm + 2'd1;
        locked <= (confirm == CONFIRM_WINDOWS - 2'd1);
      end
    end
  end

endmodule
