// One capture in flight with the points of its open word pair.
module capture_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         nl_valid,
  input  logic [2:0]   nl_tag,
  input  logic [15:0]  nl_i,
  input  logic [15:0]  nl_q,
  input  logic [15:0]  silence,
  input  logic         assign_slot,       // start a capture of assign_carrier into frame slot assign_target
  input  logic [2:0]   assign_carrier,
  input  logic [1:0]   assign_target,
  input  logic         drop,              // end the capture
  output logic         is_capturing,
  output logic [2:0]   carrier,
  output logic [1:0]   target,            // frame slot being filled
  output logic         pair_done,         // a sample completes a word pair in this cycle
  output logic [5:0]   pair_index,
  output logic [95:0]  pair_points,       // the first three points of a pair, held in the cycle after it completes
  output logic         frame_done,        // the completed pair is the last of the frame
  output logic         silence_release
);

  logic [15:0] silent_cycles;
  logic        sample_hit;
  logic        silence_reached;
  logic        gate_enable;
  logic        slot_clk;
  logic        point_enable;
  logic        point_clk;
  logic [7:0]  point_count;
  logic [31:0] point [3];

  // SAMPLE MATCH
  assign sample_hit = is_capturing && nl_valid && (nl_tag == carrier);
  assign pair_done = sample_hit && (point_count[1:0] == 2'd3);
  assign frame_done = pair_done && (point_count == 8'd255);
  assign pair_index = point_count[7:2];
  assign pair_points = {point[2], point[1], point[0]};

  // CAPTURE STATE
  // The gate opens only for the carrier's samples and the assignment.
  assign gate_enable = sample_hit || assign_slot || !rst_n;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      point_count <= 8'd0;
      carrier <= 3'd0;
      target <= 2'd0;
    end else if (assign_slot) begin
      point_count <= 8'd0;
      carrier <= assign_carrier;
      target <= assign_target;
    end else begin
      point_count <= point_count + 8'd1;
    end
  end

  // POINT REGISTERS
  // The first three samples of a pair shift in and stand in order without an
  // enable. The fourth does not shift them, which keeps the three for the
  // cycle in which the pair goes to the lane.
  assign point_enable = (sample_hit && (point_count[1:0] != 2'd3)) || !rst_n;

  clock_gate u_point_gate (
    .clk(clk),
    .enable(point_enable),
    .scan_en(scan_en),
    .gclk(point_clk)
  );

  always_ff @(posedge point_clk) begin
    point[0] <= point[1];
    point[1] <= point[2];
    point[2] <= {nl_q, nl_i};
  end

  // SILENCE TIMER
  // The count needs no limit. At 65,535 it has reached any SILENCE, and the
  // capture either ends or takes a sample in that cycle and starts over.
  assign silence_reached = (silent_cycles >= silence);
  assign silence_release = is_capturing && !sample_hit && silence_reached && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n || !is_capturing || assign_slot || sample_hit) begin
      silent_cycles <= 16'd0;
    end else begin
      silent_cycles <= silent_cycles + 16'd1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_capturing <= 1'b0;
    end else if (assign_slot) begin
      is_capturing <= 1'b1;
    end else if (drop || silence_release || frame_done) begin
      is_capturing <= 1'b0;
    end
  end

endmodule
