// One frame slot of capture: state, carrier, point count, silence timer and the points of the open word pair.
module capture_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         nl_valid,
  input  logic [2:0]   nl_tag,
  input  logic [15:0]  nl_i,
  input  logic [15:0]  nl_q,
  input  logic [15:0]  silence,
  input  logic         assign_slot,       // start a capture of assign_carrier
  input  logic [2:0]   assign_carrier,
  input  logic         drop,              // free the slot unless it is transforming
  input  logic         transform_start,
  input  logic         transform_release,
  output logic         is_free,
  output logic         is_capturing,
  output logic         is_ready,
  output logic [2:0]   carrier,
  output logic         pair_done,         // a sample completes a word pair in this cycle
  output logic [5:0]   pair_index,
  output logic [127:0] pair_data,
  output logic         frame_done,        // the completed pair is the last of the frame
  output logic         silence_release
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    CAPTURING = 2'd1,
    READY = 2'd2,
    TRANSFORMING = 2'd3
  } state_t;

  state_t      state;
  logic [15:0] silent_cycles;
  logic        sample_hit;
  logic        silence_reached;
  logic        gate_enable;
  logic        slot_clk;
  logic [7:0]  point_count;
  logic [31:0] point [3];

  assign is_free = (state == FREE);
  assign is_capturing = (state == CAPTURING);
  assign is_ready = (state == READY);

  // SAMPLE MATCH
  assign sample_hit = is_capturing && nl_valid && (nl_tag == carrier);
  assign pair_done = sample_hit && (point_count[1:0] == 2'd3);
  assign frame_done = pair_done && (point_count == 8'd255);
  assign pair_index = point_count[7:2];
  assign pair_data = {nl_q, nl_i, point[2], point[1], point[0]};

  // POINT REGISTERS
  // The slot's own gate opens only for its carrier's samples and its assignment.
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
    end else if (assign_slot) begin
      point_count <= 8'd0;
      carrier <= assign_carrier;
    end else if (sample_hit) begin
      point_count <= point_count + 8'd1;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (sample_hit && (point_count[1:0] != 2'd3)) begin
      point[point_count[1:0]] <= {nl_q, nl_i};
    end
  end

  // SILENCE TIMER
  assign silence_reached = (silent_cycles >= silence);
  assign silence_release = is_capturing && !sample_hit && silence_reached && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      silent_cycles <= 16'd0;
    end else if (!is_capturing || assign_slot || sample_hit) begin
      silent_cycles <= 16'd0;
    end else if (silent_cycles != 16'hFFFF) begin
      silent_cycles <= silent_cycles + 16'd1;
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else if (assign_slot) begin
      state <= CAPTURING;
    end else begin
      case (state)
        CAPTURING: begin
          if (drop || silence_release) begin
            state <= FREE;
          end else if (frame_done) begin
            state <= READY;
          end
        end
        READY: begin
          if (drop) begin
            state <= FREE;
          end else if (transform_start) begin
            state <= TRANSFORMING;
          end
        end
        TRANSFORMING: begin
          if (transform_release) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

endmodule
