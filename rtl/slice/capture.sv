// Frame capture and word-pair assembly for the lanes of a slice.
module capture
  import uvira_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      nl_valid,
  input  logic [2:0]                nl_tag,
  input  logic [15:0]               nl_i,
  input  logic [15:0]               nl_q,
  input  logic                      dwell_start,
  input  logic                      dwell_stop,
  input  logic [12:0]               dwell_frames,
  input  logic [15:0]               silence,
  output logic [LANES-1:0]          cap_valid,
  output logic [LANES-1:0][1:0]     cap_slot,
  output logic [LANES-1:0][5:0]     cap_pair,
  output logic [LANES-1:0][127:0]   cap_data,
  input  logic [LANES-1:0]          cap_ready,
  output logic [LANES-1:0]          frame_ready,
  output logic [LANES-1:0][1:0]     frame_slot,
  output logic [LANES-1:0][2:0]     frame_tag,
  input  logic [LANES-1:0]          frame_start,
  input  logic [LANES-1:0][1:0]     frame_start_slot,
  input  logic [LANES-1:0]          slot_release,
  input  logic [LANES-1:0][1:0]     slot_release_slot
);

  localparam int SLOT_COUNT = LANES * SLOTS;
  localparam int LANE_CAPTURES = 3;
  localparam int CAPTURE_COUNT = LANES * LANE_CAPTURES;

  typedef enum logic [1:0] {
    FREE = 2'd0,
    CAPTURING = 2'd1,
    READY = 2'd2,
    TRANSFORMING = 2'd3
  } state_t;

  state_t [SLOT_COUNT-1:0]        slot_state;
  logic [SLOT_COUNT-1:0]          slot_free;
  logic [SLOT_COUNT-1:0]          slot_capturing;
  logic [SLOT_COUNT-1:0]          slot_ready;
  logic [SLOT_COUNT-1:0]          slot_filled;
  logic [SLOT_COUNT-1:0]          slot_silenced;
  logic [SLOT_COUNT-1:0]          slot_assign;

  logic [CAPTURE_COUNT-1:0]       capture_busy;
  logic [CAPTURE_COUNT-1:0][2:0]  capture_carrier;
  logic [CAPTURE_COUNT-1:0][1:0]  capture_target;
  logic [CAPTURE_COUNT-1:0]       capture_pair_done;
  logic [CAPTURE_COUNT-1:0][5:0]  capture_pair_index;
  logic [CAPTURE_COUNT-1:0][95:0] capture_points;
  logic [CAPTURE_COUNT-1:0]       capture_frame_done;
  logic [CAPTURE_COUNT-1:0]       capture_silence_release;
  logic [CAPTURE_COUNT-1:0]       capture_assign;
  logic                           drop;

  logic                           dwell_active;
  logic [12:0]                    target;
  logic [12:0]                    started [CARRIERS];
  logic [12:0]                    committed [CARRIERS];
  logic [CARRIERS-1:0]            carrier_busy;
  logic [CARRIERS-1:0]            carrier_silenced;
  logic                           scan_eligible;

  logic [3:0]                     scan_phase;
  logic [2:0]                     scan_carrier;
  logic                           best_valid;
  logic [2:0]                     best_carrier;
  logic [12:0]                    best_started;
  logic                           decide;
  logic                           lane_found;
  logic [1:0]                     chosen_lane;
  logic [1:0]                     chosen_slot;
  logic [1:0]                     chosen_capture;
  logic                           grant;

  logic [LANES-1:0]               cap_last;
  logic [LANES-1:0][2:0]          cap_tag;

  assign drop = dwell_stop || dwell_start;

  // FRAME SLOTS AND CAPTURES IN FLIGHT
  // Each lane has three captures, one for each frame slot that may fill at
  // once, and a capture carries the slot it fills. The captures stand in the
  // blocks of the first three slots of the lane, which is why the capture
  // names carry slot numbers.
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    localparam int LANE = s / SLOTS;
    localparam int LOCAL = s % SLOTS;

    logic transform_start;
    logic transform_release;

    if (LOCAL < LANE_CAPTURES) begin : g_capture
      localparam int CAPTURE = LANE * LANE_CAPTURES + LOCAL;

      capture_slot u_slot (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .nl_valid(nl_valid),
        .nl_tag(nl_tag),
        .nl_i(nl_i),
        .nl_q(nl_q),
        .silence(silence),
        .assign_slot(capture_assign[CAPTURE]),
        .assign_carrier(best_carrier),
        .assign_target(chosen_slot),
        .drop(drop),
        .is_capturing(capture_busy[CAPTURE]),
        .carrier(capture_carrier[CAPTURE]),
        .target(capture_target[CAPTURE]),
        .pair_done(capture_pair_done[CAPTURE]),
        .pair_index(capture_pair_index[CAPTURE]),
        .pair_points(capture_points[CAPTURE]),
        .frame_done(capture_frame_done[CAPTURE]),
        .silence_release(capture_silence_release[CAPTURE])
      );
    end

    assign transform_start = frame_start[LANE] && (frame_start_slot[LANE] == 2'(LOCAL));
    assign transform_release = slot_release[LANE] && (slot_release_slot[LANE] == 2'(LOCAL));

    always_comb begin
      slot_filled[s] = 1'b0;
      slot_silenced[s] = 1'b0;
      for (int c = LANE * LANE_CAPTURES; c < (LANE + 1) * LANE_CAPTURES; c++) begin
        if (capture_target[c] == 2'(LOCAL)) begin
          slot_filled[s] = slot_filled[s] | capture_frame_done[c];
          slot_silenced[s] = slot_silenced[s] | capture_silence_release[c];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= FREE;
      end else if (slot_assign[s]) begin
        slot_state[s] <= CAPTURING;
      end else begin
        case (slot_state[s])
          CAPTURING: begin
            if (drop || slot_silenced[s]) begin
              slot_state[s] <= FREE;
            end else if (slot_filled[s]) begin
              slot_state[s] <= READY;
            end
          end
          READY: begin
            if (drop) begin
              slot_state[s] <= FREE;
            end else if (transform_start) begin
              slot_state[s] <= TRANSFORMING;
            end
          end
          TRANSFORMING: begin
            if (transform_release) begin
              slot_state[s] <= FREE;
            end
          end
          default: begin
            slot_state[s] <= FREE;
          end
        endcase
      end
    end

    assign slot_free[s] = (slot_state[s] == FREE);
    assign slot_capturing[s] = (slot_state[s] == CAPTURING);
    assign slot_ready[s] = (slot_state[s] == READY);
  end

  // CARRIER STATE
  always_comb begin
    carrier_busy = '0;
    carrier_silenced = '0;
    for (int c = 0; c < CAPTURE_COUNT; c++) begin
      if (capture_busy[c]) begin
        carrier_busy[capture_carrier[c]] = 1'b1;
      end
      if (capture_silence_release[c]) begin
        carrier_silenced[capture_carrier[c]] = 1'b1;
      end
    end
  end

  assign target = (dwell_frames == 13'd0) ? 13'd1 : dwell_frames;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_active <= 1'b0;
    end else if (dwell_stop) begin
      dwell_active <= 1'b0;
    end else if (dwell_start) begin
      dwell_active <= 1'b1;
    end
  end

  // FRAME COUNTS
  // The started count includes every assignment. The committed count leaves
  // out silence releases and equals accumulated plus in-flight frames. The
  // granted carrier takes the start count that the scheduler kept.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n || dwell_start) begin
        started[c] <= 13'd0;
        committed[c] <= 13'd0;
      end else begin
        if (grant && (best_carrier == 3'(c))) begin
          started[c] <= best_started + 13'd1;
          committed[c] <= committed[c] + 13'd1;
        end else if (carrier_silenced[c]) begin
          committed[c] <= committed[c] - 13'd1;
        end
      end
    end
  end

  // SCHEDULER
  // One carrier is visited per cycle; after all eight the best one gets a slot.
  assign scan_carrier = scan_phase[2:0];
  assign decide = scan_phase[3];
  assign scan_eligible = !carrier_busy[scan_carrier] && (committed[scan_carrier] < target);

  always_ff @(posedge clk) begin
    if (!rst_n || dwell_start) begin
      scan_phase <= 4'd0;
      best_valid <= 1'b0;
      best_carrier <= 3'd0;
      best_started <= 13'd0;
    end else if (decide) begin
      scan_phase <= 4'd0;
      best_valid <= 1'b0;
    end else begin
      scan_phase <= scan_phase + 4'd1;
      if (scan_eligible && (!best_valid || (started[scan_carrier] < best_started))) begin
        best_valid <= 1'b1;
        best_carrier <= scan_carrier;
        best_started <= started[scan_carrier];
      end
    end
  end

  // LANE AND SLOT CHOICE
  // The lane with the fewest slots capturing or ready takes the capture.
  logic [LANES-1:0]      lane_open;
  logic [LANES-1:0][2:0] lane_load;
  logic [LANES-1:0][1:0] lane_free_slot;
  logic [LANES-1:0][1:0] lane_free_capture;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    logic [SLOTS-1:0]         free;
    logic [SLOTS-1:0]         holding;
    logic [LANE_CAPTURES-1:0] busy;

    assign free = slot_free[l*SLOTS +: SLOTS];
    assign holding = slot_capturing[l*SLOTS +: SLOTS] | slot_ready[l*SLOTS +: SLOTS];
    assign busy = capture_busy[l*LANE_CAPTURES +: LANE_CAPTURES];
    assign lane_load[l] = 3'(holding[0]) + 3'(holding[1]) + 3'(holding[2]) + 3'(holding[3]);
    assign lane_open[l] = (free != '0) && (busy != '1);

    always_comb begin
      lane_free_slot[l] = 2'd0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (free[k]) begin
          lane_free_slot[l] = 2'(k);
        end
      end
      lane_free_capture[l] = 2'd0;
      for (int k = LANE_CAPTURES - 1; k >= 0; k--) begin
        if (!busy[k]) begin
          lane_free_capture[l] = 2'(k);
        end
      end
    end
  end

  always_comb begin
    lane_found = 1'b0;
    chosen_lane = 2'd0;
    chosen_slot = 2'd0;
    chosen_capture = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_open[l] && (!lane_found || (lane_load[l] < lane_load[chosen_lane]))) begin
        lane_found = 1'b1;
        chosen_lane = 2'(l);
        chosen_slot = lane_free_slot[l];
        chosen_capture = lane_free_capture[l];
      end
    end
  end

  assign grant = decide && best_valid && lane_found && dwell_active && !dwell_stop;

  always_comb begin
    slot_assign = '0;
    capture_assign = '0;
    if (grant) begin
      slot_assign[chosen_lane * SLOTS + chosen_slot] = 1'b1;
      capture_assign[chosen_lane * LANE_CAPTURES + chosen_capture] = 1'b1;
    end
  end

  // WORD PAIRS TO THE LANES
  // Both lanes take the fourth point of a pair from one register of the last sample.
  logic [31:0] last_point;

  always_ff @(posedge clk) begin
    last_point <= {nl_q, nl_i};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                     pair_done;
    logic                     last_pair;
    logic [1:0]               pair_slot;
    logic [5:0]               pair_index;
    logic [2:0]               pair_carrier;
    logic [LANE_CAPTURES-1:0] pair_source;
    logic [95:0]              pair_points;

    always_comb begin
      pair_done = 1'b0;
      last_pair = 1'b0;
      pair_slot = 2'd0;
      pair_index = 6'd0;
      pair_carrier = 3'd0;
      for (int k = l * LANE_CAPTURES; k < (l + 1) * LANE_CAPTURES; k++) begin
        if (capture_pair_done[k]) begin
          pair_done = 1'b1;
          last_pair = capture_frame_done[k];
          pair_slot = capture_target[k];
          pair_index = capture_pair_index[k];
          pair_carrier = capture_carrier[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cap_valid[l] <= 1'b0;
        cap_last[l] <= 1'b0;
        cap_slot[l] <= 2'd0;
        cap_pair[l] <= 6'd0;
        cap_tag[l] <= 3'd0;
      end else if (pair_done) begin
        cap_valid[l] <= 1'b1;
        cap_last[l] <= last_pair && !drop;
        cap_slot[l] <= pair_slot;
        cap_pair[l] <= pair_index;
        cap_tag[l] <= pair_carrier;
      end else if (cap_ready[l]) begin
        cap_valid[l] <= 1'b0;
        cap_last[l] <= 1'b0;
      end
    end

    // WORD PAIR DATA
    // A capture keeps the first three points of a pair for the cycle after
    // it completes, and the fourth is the sample of the cycle before, so the
    // pair is read from the capture that completed it. cap_data is defined
    // only while cap_valid is high, which the lane accepts at once.
    always_ff @(posedge clk) begin
      pair_source <= capture_pair_done[l*LANE_CAPTURES +: LANE_CAPTURES];
    end

    always_comb begin
      pair_points = '0;
      for (int k = 0; k < LANE_CAPTURES; k++) begin
        pair_points = pair_points | ({96{pair_source[k]}} & capture_points[l*LANE_CAPTURES+k]);
      end
    end

    assign cap_data[l] = {last_point, pair_points};

    // READY REPORTS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_ready[l] <= 1'b0;
        frame_slot[l] <= 2'd0;
        frame_tag[l] <= 3'd0;
      end else begin
        frame_ready[l] <= cap_valid[l] && cap_ready[l] && cap_last[l] && !drop;
        frame_slot[l] <= cap_slot[l];
        frame_tag[l] <= cap_tag[l];
      end
    end
  end

endmodule
