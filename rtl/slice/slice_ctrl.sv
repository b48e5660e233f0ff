// Dwell control and lane grid of a slice.
module slice_ctrl
  import uvira_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start_request,
  input  logic                     abort_request,
  input  logic [12:0]              dwell_frames,
  input  logic [31:0]              dwell_cycles,
  input  logic [10:0]              lane_offset,
  input  logic                     frame_done,
  input  logic [TAG_W-1:0]         frame_carrier,
  input  logic [LANES-1:0]         stall,
  input  logic                     lanes_idle,
  input  logic                     peak_done,
  output logic                     dwell_start,
  output logic                     dwell_stop,
  output logic                     peak_start,
  output logic                     dwell_busy,
  output logic                     dwell_short,
  output logic [12:0]              dwell_target,
  output logic [13*CARRIERS-1:0]   frames,
  output logic [31:0]              frame_count,
  output logic [31:0]              stall_count,
  output logic [31:0]              dwell_used,
  output logic [LANES-1:0]         grid_tick
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN,
    PEAK
  } state_t;

  state_t              state;
  logic [2:0]          settle_count;
  logic [2:0]          drain_count;
  logic                abort_pending;
  logic [31:0]         cycle_limit;
  logic [31:0]         used_next;
  logic [CARRIERS-1:0] reached;
  logic                every_reached;
  logic                limit_reached;
  logic                stopping;
  logic                starting;

  assign starting = state == SETTLE && settle_count == 3'd7;
  assign every_reached = &reached;
  assign used_next = dwell_used + 32'd1;
  assign limit_reached = used_next == cycle_limit;
  assign stopping = every_reached || limit_reached || abort_request || abort_pending;

  // DWELL SEQUENCE
  // The settle wait lets samples formed under the previous mode leave the front end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= '0;
      drain_count <= '0;
      abort_pending <= 1'b0;
      dwell_start <= 1'b0;
      dwell_stop <= 1'b0;
      peak_start <= 1'b0;
      dwell_busy <= 1'b0;
      dwell_short <= 1'b0;
      dwell_target <= 13'd1;
      cycle_limit <= 32'd1;
      dwell_used <= '0;
    end else begin
      dwell_start <= 1'b0;
      dwell_stop <= 1'b0;
      peak_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request) begin
            state <= SETTLE;
            dwell_busy <= 1'b1;
            settle_count <= '0;
            abort_pending <= 1'b0;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 3'd1;

          if (abort_request) begin
            abort_pending <= 1'b1;
          end

          if (settle_count == 3'd7) begin
            state <= RUN;
            dwell_start <= 1'b1;
            dwell_short <= 1'b0;
            dwell_used <= '0;
            dwell_target <= dwell_frames;
            cycle_limit <= {dwell_cycles[31:1], dwell_cycles[0] || dwell_cycles == '0};
          end
        end

        RUN: begin
          dwell_used <= used_next;

          if (stopping) begin
            state <= DRAIN;
            dwell_stop <= 1'b1;
            dwell_short <= !every_reached;
            drain_count <= '0;
          end
        end

        DRAIN: begin
          if (!drain_count[2]) begin
            drain_count <= drain_count + 3'd1;
          end else if (lanes_idle) begin
            state <= PEAK;
            peak_start <= 1'b1;
          end
        end

        PEAK: begin
          if (peak_done) begin
            state <= IDLE;
            dwell_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME COUNTS
  // One incrementer serves the carrier of each frame_done, and a carrier's flag
  // marks that its count has reached the dwell's target.
  logic [12:0] frames_next;

  assign frames_next = frames[13*frame_carrier +: 13] + 13'd1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n || starting) begin
        frames[13*c +: 13] <= '0;
        reached[c] <= 1'b0;
      end else if (frame_done && frame_carrier == TAG_W'(c)) begin
        frames[13*c +: 13] <= frames_next;

        if (frames_next == dwell_target) begin
          reached[c] <= 1'b1;
        end
      end
    end
  end

  // SLICE COUNTERS
  logic [1:0] stall_pulses;

  always_comb begin
    stall_pulses = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      stall_pulses = stall_pulses + 2'(stall[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      stall_count <= '0;
    end else begin
      frame_count <= frame_count + 32'(frame_done);
      stall_count <= stall_count + 32'(stall_pulses);
    end
  end

  // LANE GRID
  // LANE_OFFSET is below twice the grid. Lane 1 ticks where the count equals
  // the offset or the offset less one grid period.
  logic [10:0] grid_count;
  logic [11:0] grid_count_late;

  assign grid_count_late = {1'b0, grid_count} + 12'(FRAME_GRID);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_count <= '0;
      grid_tick <= '0;
    end else begin
      if (grid_count == 11'(FRAME_GRID - 1)) begin
        grid_count <= '0;
      end else begin
        grid_count <= grid_count + 11'd1;
      end

      grid_tick[0] <= grid_count == '0;

      if (LANES > 1) begin
        grid_tick[LANES-1] <= grid_count == lane_offset || grid_count_late == {1'b0, lane_offset};
      end
    end
  end

endmodule
