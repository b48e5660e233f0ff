// Read arbiter of the accumulator banks.
module acc_bank_arbiter #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_bank,
  input  logic             clear_busy,
  input  logic [LANES-1:0] lane_request,
  input  logic [1:0]       peak_request,
  input  logic [LANES-1:0] next_request,
  output logic [LANES-1:0] lane_grant,
  output logic             peak_grant,
  output logic [LANES-1:0] next_grant
);

  // REQUESTS WIDENED TO TWO LANES
  logic [1:0] request;
  logic [1:0] grant;
  logic       open;
  logic       conflict;
  logic [1:0] favour_lane1;

  assign request = 2'(lane_request);
  assign open = !clear_busy;
  assign conflict = open && request[0] && request[1];

  // FIXED ORDER: LANES, THEN THE PEAK SEARCH
  always_comb begin
    grant = 2'b00;
    if (open) begin
      if (conflict) begin
        grant[1] = favour_lane1[slot_bank];
        grant[0] = !favour_lane1[slot_bank];
      end else begin
        grant = request;
      end
    end
  end

  assign lane_grant = grant[LANES-1:0];
  assign peak_grant = open && peak_request[slot_bank] && (request == 2'b00);

  // TURN BETWEEN LANES AFTER A CONFLICT, KEPT PER BANK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_lane1 <= 2'b00;
    end else if (conflict) begin
      favour_lane1[slot_bank] <= !favour_lane1[slot_bank];
    end
  end

  // GRANT OF THE NEXT CYCLE
  // The other bank arbitrates then and its turn bit holds in this cycle,
  // which makes the grant known a cycle ahead. The queues use it to keep
  // their ready flops high while a word leaves.
  logic [1:0] next_wide;
  logic [1:0] next_won;

  assign next_wide = 2'(next_request);
  assign next_won[0] = next_wide[0] && (!next_wide[1] || !favour_lane1[!slot_bank]);
  assign next_won[1] = next_wide[1] && (!next_wide[0] || favour_lane1[!slot_bank]);
  assign next_grant = next_won[LANES-1:0];

endmodule
