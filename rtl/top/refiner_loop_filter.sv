// Proportional-integral loop filter of the refiner with a one-bin clamp.
module refiner_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic        [31:0] start_word,
  input  logic signed [31:0] error,          // tap * (-sin), cycle 2
  input  logic               tracking,
  input  logic        [4:0]  acq_kp,
  input  logic        [3:0]  acq_ki,
  input  logic        [4:0]  trk_kp,
  input  logic        [3:0]  trk_ki,
  input  logic signed [47:0] detector_term,  // frequency detector update, cycle 9
  input  logic               shift_valid,    // cycle 2
  input  logic               add_valid,      // cycle 3
  input  logic               clamp_valid,    // cycle 4
  input  logic               step_valid,     // cycle 5
  input  logic               detector_add,   // cycle 9
  input  logic               detector_clamp, // cycle 10
  output logic        [31:0] step,
  output logic        [31:0] freq_word
);

  localparam logic signed [40:0] OFFSET_MAX = {1'b0, {40{1'b1}}};
  localparam logic signed [40:0] OFFSET_MIN = {1'b1, {40{1'b0}}};

  logic        [31:0] base;
  logic        [31:0] proportional;
  logic        [31:0] head;
  logic signed [47:0] increment;
  logic signed [47:0] sum;
  logic signed [40:0] offset;
  logic        [4:0]  kp;
  logic        [3:0]  ki;
  logic signed [63:0] error_scaled;
  logic signed [47:0] addend;
  logic               above;
  logic               below;
  logic signed [40:0] clamped;
  logic        [31:0] offset_word;

  // GAIN SHIFTS
  assign kp = tracking ? trk_kp : acq_kp;
  assign ki = tracking ? trk_ki : acq_ki;
  assign error_scaled = 64'(error) <<< kp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      increment <= '0;
    end
    else if (shift_valid) begin
      proportional <= error_scaled[47:16];
      increment <= 48'(error) <<< ki;
    end
  end

  // The start word joins the proportional term in cycle 3, which leaves
  // cycle 5 only one 32-bit add after the clamp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end
    else if (add_valid) begin
      head <= base + proportional;
    end
  end

  // INTEGRAL ADD
  // The frequency detector update uses this adder in cycle 9, when no
  // tap sample is in cycle 3.
  assign addend = detector_add ? detector_term : increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end
    else if (add_valid || detector_add) begin
      sum <= 48'(offset) + addend;
    end
  end

  // ONE-BIN CLAMP
  assign above = !sum[47] && (sum[46:40] != '0);
  assign below = sum[47] && (sum[46:40] != '1);
  assign clamped = above ? OFFSET_MAX : (below ? OFFSET_MIN : sum[40:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      offset <= '0;
    end
    else if (start) begin
      base <= start_word;
      offset <= '0;
    end
    else if (clamp_valid || detector_clamp) begin
      offset <= clamped;
    end
  end

  // FREQUENCY WORD AND NCO STEP
  assign offset_word = 32'(offset >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      freq_word <= '0;
    end
    else if (start) begin
      step <= '0;
      freq_word <= start_word;
    end
    else if (step_valid) begin
      step <= head + offset_word;
      freq_word <= base + offset_word;
    end
  end

endmodule
