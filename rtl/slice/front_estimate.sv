// Power estimate that sets the gain exponent of each carrier.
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

  localparam int POWER_W = 2 * SAMPLE_W;
  localparam int SUM_W = 32;
  localparam int THRESHOLDS = 12;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    DECIDE
  } state_t;

  state_t           state;
  logic [TAG_W-1:0] carrier;
  logic             launch;
  logic             collect_enable;
  logic             collect_clk;

  assign launch = start && state == IDLE;

  // COLLECTION CLOCK GATE
  assign collect_enable = launch || state != IDLE || !rst_n;

  clock_gate u_collect_gate (
    .clk(clk),
    .enable(collect_enable),
    .scan_en(scan_en),
    .gclk(collect_clk)
  );

  // TURN END
  // A turn ends with the carrier's 256th sample or 256 x SILENCE cycles after it began.
  logic [8:0]  count;
  logic [23:0] elapsed;
  logic        ending;
  logic        accept;

  assign ending = count[8] || elapsed[23:8] >= silence;
  assign accept = state == COLLECT && !ending && in_valid && in_tag == carrier;

  // SAMPLE POWER
  logic               power_valid;
  logic [POWER_W-1:0] power;

  always_ff @(posedge collect_clk) begin
    if (!rst_n || launch) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= accept;
    end
  end

  always_ff @(posedge collect_clk) begin
    power <= POWER_W'(in_i * in_i) + POWER_W'(in_q * in_q);
  end

  // SUM AND COUNTERS
  logic [SUM_W-1:0] sum;

  always_ff @(posedge collect_clk) begin
    if (!rst_n || launch || state == DECIDE) begin
      sum <= '0;
      count <= '0;
      elapsed <= '0;
    end else begin
      if (power_valid) begin
        sum <= sum + SUM_W'(power);
      end

      if (accept) begin
        count <= count + 9'd1;
      end

      if (!ending) begin
        elapsed <= elapsed + 24'd1;
      end
    end
  end

  // EXPONENT CHOICE
  // Each threshold 2^(9+2j) that the sum reaches lowers the exponent by one.
  logic [3:0] reached;

  always_comb begin
    reached = '0;
    for (int j = 0; j < THRESHOLDS; j++) begin
      if ((sum >> (9 + 2 * j)) != '0) begin
        reached = reached + 4'd1;
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      carrier <= '0;
      gain_we <= 1'b0;
    end else begin
      gain_we <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= COLLECT;
            busy <= 1'b1;
            carrier <= '0;
          end
        end

        COLLECT: begin
          if (ending) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          gain_we <= count[8];
          carrier <= carrier + 1'b1;

          if (carrier == TAG_W'(CARRIERS - 1)) begin
            state <= IDLE;
            busy <= 1'b0;
          end else begin
            state <= COLLECT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    gain_carrier <= carrier;
    gain_value <= 4'd5 - reached;
  end

endmodule
