// Capture scheduler and word-pair assembler for every lane of a slice.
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

  logic [SLOT_COUNT-1:0]       slot_free;
  logic [SLOT_COUNT-1:0]       slot_capturing;
  logic [SLOT_COUNT-1:0]       slot_ready;
  logic [SLOT_COUNT-1:0][2:0]  slot_carrier;
  logic [SLOT_COUNT-1:0]       slot_pair_done;
  logic [SLOT_COUNT-1:0][5:0]  slot_pair_index;
  logic [SLOT_COUNT-1:0][127:0] slot_pair_data;
  logic [SLOT_COUNT-1:0]       slot_frame_done;
  logic [SLOT_COUNT-1:0]       slot_silence_release;
  logic [SLOT_COUNT-1:0]       slot_assign;
  logic [SLOT_COUNT-1:0]       slot_transform_start;
  logic [SLOT_COUNT-1:0]       slot_transform_release;
  logic                        drop;

  logic                        dwell_active;
  logic [12:0]                 target;
  logic [12:0]                 started [CARRIERS];
  logic [12:0]                 committed [CARRIERS];
  logic [CARRIERS-1:0]         carrier_busy;
  logic [CARRIERS-1:0]         carrier_silenced;
  logic [CARRIERS-1:0]         carrier_eligible;

  logic [3:0]                  scan_phase;
  logic [2:0]                  scan_carrier;
  logic                        best_valid;
  logic [2:0]                  best_carrier;
  logic [12:0]                 best_started;
  logic                        decide;
  logic                        lane_found;
  logic [1:0]                  chosen_lane;
  logic [1:0]                  chosen_slot;
  logic                        grant;

  logic [LANES-1:0]            cap_last;
  logic [LANES-1:0][2:0]       cap_tag;

  assign drop = dwell_stop || dwell_start;

  // SLOTS
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    localparam int LANE = s / SLOTS;
    localparam int LOCAL = s % SLOTS;

    assign slot_transform_start[s] = frame_start[LANE] && (frame_start_slot[LANE] == 2'(LOCAL));
    assign slot_transform_release[s] = slot_release[LANE] && (slot_release_slot[LANE] == 2'(LOCAL));

    capture_slot u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .nl_valid(nl_valid),
      .nl_tag(nl_tag),
      .nl_i(nl_i),
      .nl_q(nl_q),
      .silence(silence),
      .assign_slot(slot_assign[s]),
      .assign_carrier(best_carrier),
      .drop(drop),
      .transform_start(slot_transform_start[s]),
      .transform_release(slot_transform_release[s]),
      .is_free(slot_free[s]),
      .is_capturing(slot_capturing[s]),
      .is_ready(slot_ready[s]),
      .carrier(slot_carrier[s]),
      .pair_done(slot_pair_done[s]),
      .pair_index(slot_pair_index[s]),
      .pair_data(slot_pair_data[s]),
      .frame_done(slot_frame_done[s]),
      .silence_release(slot_silence_release[s])
    );
  end

  // CARRIER STATE
  always_comb begin
    carrier_busy = '0;
    carrier_silenced = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (slot_capturing[s]) begin
        carrier_busy[slot_carrier[s]] = 1'b1;
      end
      if (slot_silence_release[s]) begin
        carrier_silenced[slot_carrier[s]] = 1'b1;
      end
    end
  end

  assign target = (dwell_frames == 13'd0) ? 13'd1 : dwell_frames;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      carrier_eligible[c] = !carrier_busy[c] && (committed[c] < target);
    end
  end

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
  // Started counts every assignment; committed leaves out silence releases,
  // so it equals accumulated plus in-flight frames.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n || dwell_start) begin
        started[c] <= 13'd0;
        committed[c] <= 13'd0;
      end else begin
        if (grant && (best_carrier == 3'(c))) begin
          started[c] <= started[c] + 13'd1;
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
      if (carrier_eligible[scan_carrier] && (!best_valid || (started[scan_carrier] < best_started))) begin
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

  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    logic [SLOTS-1:0] free;
    logic [SLOTS-1:0] capturing;
    logic [SLOTS-1:0] holding;
    logic [2:0]       capture_count;

    assign free = slot_free[l*SLOTS +: SLOTS];
    assign capturing = slot_capturing[l*SLOTS +: SLOTS];
    assign holding = capturing | slot_ready[l*SLOTS +: SLOTS];
    assign capture_count = 3'(capturing[0]) + 3'(capturing[1]) + 3'(capturing[2]) + 3'(capturing[3]);
    assign lane_load[l] = 3'(holding[0]) + 3'(holding[1]) + 3'(holding[2]) + 3'(holding[3]);
    assign lane_open[l] = (free != '0) && (capture_count < 3'(LANE_CAPTURES));

    always_comb begin
      lane_free_slot[l] = 2'd0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        if (free[k]) begin
          lane_free_slot[l] = 2'(k);
        end
      end
    end
  end

  always_comb begin
    lane_found = 1'b0;
    chosen_lane = 2'd0;
    chosen_slot = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_open[l] && (!lane_found || (lane_load[l] < lane_load[chosen_lane]))) begin
        lane_found = 1'b1;
        chosen_lane = 2'(l);
        chosen_slot = lane_free_slot[l];
      end
    end
  end

  assign grant = decide && best_valid && lane_found && dwell_active && !dwell_stop;

  always_comb begin
    slot_assign = '0;
    if (grant) begin
      slot_assign[chosen_lane * SLOTS + chosen_slot] = 1'b1;
    end
  end

  // WORD PAIRS TO THE LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         pair_done;
    logic         last_pair;
    logic [1:0]   pair_slot;
    logic [5:0]   pair_index;
    logic [127:0] pair_data;
    logic [2:0]   pair_carrier;

    always_comb begin
      pair_done = 1'b0;
      last_pair = 1'b0;
      pair_slot = 2'd0;
      pair_index = 6'd0;
      pair_data = '0;
      pair_carrier = 3'd0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_pair_done[l*SLOTS+k]) begin
          pair_done = 1'b1;
          last_pair = slot_frame_done[l*SLOTS+k];
          pair_slot = 2'(k);
          pair_index = slot_pair_index[l*SLOTS+k];
          pair_data = slot_pair_data[l*SLOTS+k];
          pair_carrier = slot_carrier[l*SLOTS+k];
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

    always_ff @(posedge clk) begin
      if (pair_done) begin
        cap_data[l] <= pair_data;
      end
    end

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
