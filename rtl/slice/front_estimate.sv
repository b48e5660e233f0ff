// One-frame power estimate that sets every carrier's gain exponent.
module front_estimate
  import uvira_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [15:0]                silence,
  input  logic                       in_valid,
  input  logic [TAG_W-1:0]           in_tag,
  input  logic signed [SAMPLE_W-1:0] in_i,
  input  logic signed [SAMPLE_W-1:0] in_q,
  output logic                       busy,
  output logic                       gain_we,
  output logic [TAG_W-1:0]           gain_carrier,
  output logic [3:0]                 gain_value
);

  localparam int PRODUCT_W = 2 * SAMPLE_W;
  localparam int SUM_W = 32;
  localparam int THRESHOLDS = 12;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    DECIDE
  } state_t;

  state_t state;
  logic   launch;
  logic   collect_enable;
  logic   collect_clk;

  assign launch = start && state == IDLE;

  // COLLECTION CLOCK GATE
  assign collect_enable = launch || state == COLLECT || !rst_n;

  clock_gate u_collect_gate (
    .clk(clk),
    .enable(collect_enable),
    .scan_en(scan_en),
    .gclk(collect_clk)
  );

  // RAW SQUARES
  logic                        square_valid;
  logic [TAG_W-1:0]            square_tag;
  logic signed [PRODUCT_W-1:0] square_i;
  logic signed [PRODUCT_W-1:0] square_q;

  always_ff @(posedge collect_clk) begin
    if (!rst_n || launch) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
    end
  end

  always_ff @(posedge collect_clk) begin
    square_tag <= in_tag;
    square_i <= in_i * in_i;
    square_q <= in_q * in_q;
  end

  // SAMPLE POWER
  logic                 power_valid;
  logic [TAG_W-1:0]     power_tag;
  logic [PRODUCT_W-1:0] power;

  always_ff @(posedge collect_clk) begin
    if (!rst_n || launch) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge collect_clk) begin
    power_tag <= square_tag;
    power <= square_i + square_q;
  end

  // PER-CARRIER SUMS
  // One read port serves the additions while collecting and the exponent choice after.
  logic [SUM_W-1:0]    sum [CARRIERS];
  logic [8:0]          count [CARRIERS];
  logic [CARRIERS-1:0] complete;
  logic [TAG_W-1:0]    read_index;
  logic [SUM_W-1:0]    read_sum;
  logic [8:0]          read_count;
  logic                accumulate;
  logic [TAG_W:0]      decide_index;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      complete[c] = count[c][8];
    end
  end

  assign read_index = (state == COLLECT) ? power_tag : decide_index[TAG_W-1:0];
  assign read_sum = sum[read_index];
  assign read_count = count[read_index];
  assign accumulate = power_valid && !read_count[8];

  always_ff @(posedge collect_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (launch) begin
        sum[c] <= '0;
        count[c] <= '0;
      end else if (accumulate && power_tag == TAG_W'(c)) begin
        sum[c] <= read_sum + SUM_W'(power);
        count[c] <= read_count + 9'd1;
      end
    end
  end

  // SEQUENCE
  logic [23:0]      elapsed;
  logic             timed_out;
  logic             selected_valid;
  logic             selected_complete;
  logic [TAG_W-1:0] selected_carrier;
  logic [SUM_W-1:0] selected_sum;

  assign timed_out = elapsed[23:8] >= silence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      elapsed <= '0;
      decide_index <= '0;
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= COLLECT;
            busy <= 1'b1;
            elapsed <= '0;
          end
        end

        COLLECT: begin
          elapsed <= elapsed + 24'd1;
          decide_index <= '0;

          if (&complete || timed_out) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          decide_index <= decide_index + 1'b1;

          if (!decide_index[TAG_W]) begin
            selected_valid <= 1'b1;
          end

          if (decide_index == (TAG_W+1)'(CARRIERS + 1)) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    selected_carrier <= decide_index[TAG_W-1:0];
    selected_complete <= read_count[8];
    selected_sum <= read_sum;
  end

  // EXPONENT CHOICE
  // Each threshold 2^(9+2j) that the sum reaches lowers the exponent by one.
  logic [3:0] reached;

  always_comb begin
    reached = '0;
    for (int j = 0; j < THRESHOLDS; j++) begin
      if ((selected_sum >> (9 + 2 * j)) != '0) begin
        reached = reached + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_we <= 1'b0;
    end else begin
      gain_we <= selected_valid && selected_complete;
    end
  end

  always_ff @(posedge clk) begin
    gain_carrier <= selected_carrier;
    gain_value <= 4'd5 - reached;
  end

endmodule
