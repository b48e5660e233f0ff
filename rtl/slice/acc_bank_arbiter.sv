// Read grant of one accumulator bank among the lane queues and the peak search.
module acc_bank_arbiter #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot,
  input  logic             clear_busy,
  input  logic [LANES-1:0] lane_request,
  input  logic             peak_request,
  output logic [LANES-1:0] lane_grant,
  output logic             peak_grant
);

  // REQUESTS WIDENED TO TWO LANES
  logic [1:0] request;
  logic [1:0] grant;
  logic       open;
  logic       conflict;
  logic       favour_lane1;

  assign request = 2'(lane_request);
  assign open = slot && !clear_busy;
  assign conflict = open && request[0] && request[1];

  // FIXED ORDER: LANES, THEN THE PEAK SEARCH
  always_comb begin
    grant = 2'b00;
    if (open) begin
      if (conflict) begin
        grant[1] = favour_lane1;
        grant[0] = !favour_lane1;
      end else begin
        grant = request;
      end
    end
  end

  assign lane_grant = grant[LANES-1:0];
  assign peak_grant = open && peak_request && (request == 2'b00);

  // TURN BETWEEN LANES AFTER A CONFLICT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_lane1 <= 1'b0;
    end else if (conflict) begin
      favour_lane1 <= !favour_lane1;
    end
  end

endmodule
