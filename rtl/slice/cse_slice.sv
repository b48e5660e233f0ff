// Census slice for one channelizer stream.
module cse_slice
  import uvira_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // channelizer stream
  input  logic                    in_valid,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [SAMPLE_W-1:0]     in_i,
  input  logic [SAMPLE_W-1:0]     in_q,

  // register bus from the top
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [5:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata,

  // peak stream to the top
  output logic                    pk_valid,
  input  logic                    pk_ready,
  output logic [TAG_W-1:0]        pk_carrier,
  output logic [2:0]              pk_index,
  output logic [31:0]             pk_data,
  output logic                    pk_last,

  // refiner taps
  output logic [1:0]              tap_valid,
  output logic [31:0]             tap_data,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // REGISTER FILE OUTPUTS
  logic [1:0]  mode;
  logic        dwell_start_request;
  logic        abort_request;
  logic        est_start;
  logic [12:0] dwell_frames;
  logic [31:0] dwell_cycles;
  logic [15:0] silence;
  logic [10:0] lane_offset;
  logic [4:0]  acc_shift;
  logic [7:0]  tap_sel;
  logic [11:0] tap_shift;
  logic [31:0] gain;

  // FRONT END
  logic                nl_valid;
  logic [TAG_W-1:0]    nl_tag;
  logic [POINT_W-1:0]  nl_i;
  logic [POINT_W-1:0]  nl_q;
  logic                est_busy;
  logic                est_gain_we;
  logic [TAG_W-1:0]    est_gain_carrier;
  logic [3:0]          est_gain;

  // DWELL CONTROL
  logic              dwell_start;
  logic              dwell_stop;
  logic              peak_start;
  logic              dwell_busy;
  logic              dwell_short;
  logic [12:0]       dwell_target;
  logic [103:0]      frames;
  logic [31:0]       frame_count;
  logic [31:0]       stall_count;
  logic [31:0]       dwell_used;
  logic [LANES-1:0]  grid_tick;

  // CAPTURE TO LANES
  logic [LANES-1:0]          cap_valid;
  logic [LANES-1:0][1:0]     cap_slot;
  logic [LANES-1:0][5:0]     cap_pair;
  logic [LANES-1:0][127:0]   cap_data;
  logic [LANES-1:0]          cap_ready;
  logic [LANES-1:0]          frame_ready;
  logic [LANES-1:0][1:0]     frame_slot;
  logic [LANES-1:0][2:0]     frame_tag;
  logic [LANES-1:0]          frame_start;
  logic [LANES-1:0][1:0]     frame_start_slot;
  logic [LANES-1:0]          slot_release;
  logic [LANES-1:0][1:0]     slot_release_slot;

  // LANES TO ACCUMULATOR
  logic [LANES-1:0]          fp_valid;
  logic [LANES-1:0]          fp_ready;
  logic [LANES-1:0][2:0]     fp_carrier;
  logic [LANES-1:0][6:0]     fp_pair;
  logic [LANES-1:0][63:0]    fp_power;
  logic [LANES-1:0]          fp_last;
  logic [LANES-1:0]          lane_idle;
  logic [LANES-1:0]          stall;

  // ACCUMULATOR STATUS
  logic              peak_busy;
  logic              peak_done;
  logic              clear_busy;
  logic              frame_done;
  logic [TAG_W-1:0]  frame_carrier;
  logic [7:0]        carrier_saturated;

  slice_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .est_gain_we(est_gain_we),
    .est_gain_carrier(est_gain_carrier),
    .est_gain(est_gain),
    .dwell_busy(dwell_busy),
    .est_busy(est_busy),
    .peak_busy(peak_busy),
    .clear_busy(clear_busy),
    .frames(frames),
    .carrier_saturated(carrier_saturated),
    .frame_count(frame_count),
    .stall_count(stall_count),
    .dwell_used(dwell_used),
    .mode(mode),
    .dwell_start_request(dwell_start_request),
    .abort_request(abort_request),
    .est_start(est_start),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .tap_sel(tap_sel),
    .tap_shift(tap_shift),
    .gain(gain)
  );

  slice_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_i(in_i),
    .in_q(in_q),
    .mode(mode),
    .gain(gain),
    .est_start(est_start),
    .silence(silence),
    .tap_sel(tap_sel),
    .tap_shift(tap_shift),
    .nl_valid(nl_valid),
    .nl_tag(nl_tag),
    .nl_i(nl_i),
    .nl_q(nl_q),
    .est_busy(est_busy),
    .est_gain_we(est_gain_we),
    .est_gain_carrier(est_gain_carrier),
    .est_gain(est_gain),
    .tap_valid(tap_valid),
    .tap_data(tap_data)
  );

  slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .start_request(dwell_start_request),
    .abort_request(abort_request),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .lane_offset(lane_offset),
    .frame_done(frame_done),
    .frame_carrier(frame_carrier),
    .stall(stall),
    .lanes_idle(&lane_idle),
    .peak_done(peak_done),
    .dwell_start(dwell_start),
    .dwell_stop(dwell_stop),
    .peak_start(peak_start),
    .dwell_busy(dwell_busy),
    .dwell_short(dwell_short),
    .dwell_target(dwell_target),
    .frames(frames),
    .frame_count(frame_count),
    .stall_count(stall_count),
    .dwell_used(dwell_used),
    .grid_tick(grid_tick)
  );

  capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .nl_valid(nl_valid),
    .nl_tag(nl_tag),
    .nl_i(nl_i),
    .nl_q(nl_q),
    .dwell_start(dwell_start),
    .dwell_stop(dwell_stop),
    .dwell_frames(dwell_target),
    .silence(silence),
    .cap_valid(cap_valid),
    .cap_slot(cap_slot),
    .cap_pair(cap_pair),
    .cap_data(cap_data),
    .cap_ready(cap_ready),
    .frame_ready(frame_ready),
    .frame_slot(frame_slot),
    .frame_tag(frame_tag),
    .frame_start(frame_start),
    .frame_start_slot(frame_start_slot),
    .slot_release(slot_release),
    .slot_release_slot(slot_release_slot)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .grid_tick(grid_tick[l]),
      .dwell_stop(dwell_stop),
      .cap_valid(cap_valid[l]),
      .cap_slot(cap_slot[l]),
      .cap_pair(cap_pair[l]),
      .cap_data(cap_data[l]),
      .cap_ready(cap_ready[l]),
      .frame_ready(frame_ready[l]),
      .frame_slot(frame_slot[l]),
      .frame_tag(frame_tag[l]),
      .frame_start(frame_start[l]),
      .frame_start_slot(frame_start_slot[l]),
      .slot_release(slot_release[l]),
      .slot_release_slot(slot_release_slot[l]),
      .fp_valid(fp_valid[l]),
      .fp_ready(fp_ready[l]),
      .fp_carrier(fp_carrier[l]),
      .fp_pair(fp_pair[l]),
      .fp_power(fp_power[l]),
      .fp_last(fp_last[l]),
      .lane_idle(lane_idle[l]),
      .stall(stall[l])
    );
  end

  accumulator u_acc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fp_valid(fp_valid),
    .fp_ready(fp_ready),
    .fp_carrier(fp_carrier),
    .fp_pair(fp_pair),
    .fp_power(fp_power),
    .fp_last(fp_last),
    .acc_shift(acc_shift),
    .mode(mode),
    .dwell_start(dwell_start),
    .dwell_short(dwell_short),
    .frames(frames),
    .peak_start(peak_start),
    .peak_busy(peak_busy),
    .peak_done(peak_done),
    .clear_busy(clear_busy),
    .frame_done(frame_done),
    .frame_carrier(frame_carrier),
    .sat(carrier_saturated),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_carrier(pk_carrier),
    .pk_index(pk_index),
    .pk_data(pk_data),
    .pk_last(pk_last)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
