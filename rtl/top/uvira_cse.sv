// Top level of the census engine.
module uvira_cse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // CHANNELIZER STREAMS
  input  logic        ch0_valid,
  input  logic [2:0]  ch0_tag,
  input  logic [11:0] ch0_i,
  input  logic [11:0] ch0_q,
  input  logic        ch1_valid,
  input  logic [2:0]  ch1_tag,
  input  logic [11:0] ch1_i,
  input  logic [11:0] ch1_q,
  input  logic        ch2_valid,
  input  logic [2:0]  ch2_tag,
  input  logic [11:0] ch2_i,
  input  logic [11:0] ch2_q,
  input  logic        ch3_valid,
  input  logic [2:0]  ch3_tag,
  input  logic [11:0] ch3_i,
  input  logic [11:0] ch3_q,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // RECORD STREAM
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic        rec_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // classifier and refiner defaults
  localparam logic [255:0] THRESH_RESET = {
    32'h0000_FEFD,
    32'h0000_FEAE,
    32'h0000_FF77,
    32'h0000_0082,
    32'h0000_FEA1,
    32'h0000_FF5F,
    32'h0000_0053,
    32'h0000_FFBD
  };
  localparam logic [31:0]  REF_GAIN_RESET = 32'hE915_0A16;
  localparam logic [14:0]  ACC_SHIFT_RESET = {5'd11, 5'd6, 5'd6};   // x^4, x^2, |x|^2

  localparam int CLIENTS = 7;
  localparam int CLIENT_CLASSIFIER = 4;
  localparam int CLIENT_RECORDS = 5;
  localparam int CLIENT_AHB = 6;

  // RESETS
  logic       core_rst_n;
  logic       ahb_rst_n;
  logic [3:0] slice_rst_n;
  logic       slices_released;

  // STREAMS
  logic [3:0]       stream_valid;
  logic [3:0][2:0]  stream_tag;
  logic [3:0][11:0] stream_i;
  logic [3:0][11:0] stream_q;

  // CROSSING
  logic        cross_open;
  logic        cross_close;
  logic [13:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_core_ready;
  logic [31:0] cross_rdata;
  logic        bus_valid;
  logic        bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_result;

  // SETTINGS
  logic [12:0]  dwell_frames;
  logic [31:0]  dwell_cycles;
  logic [15:0]  silence;
  logic [10:0]  lane_offset;
  logic [14:0]  acc_shift;
  logic [255:0] thresholds;

  // SEQUENCERS
  logic [3:0]       seq_start;
  logic [3:0]       seq_busy;
  logic [3:0]       seq_finishing;
  logic [3:0]       seq_done;
  logic [63:0]      census_number;
  logic [3:0][14:0] dwell_shift;
  logic [3:0]       seq_cls_req;
  logic [3:0]       seq_cls_done;
  logic [3:0]       slice_req;
  logic             slice_write;
  logic [5:0]       slice_addr;
  logic [127:0]     slice_wdata;
  logic [3:0]       slice_gnt;
  logic [3:0]       slice_rvalid;
  logic [127:0]     slice_rdata;

  // SLICE PINS
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][5:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       pk_valid;
  logic [3:0]       pk_ready;
  logic [3:0][2:0]  pk_carrier;
  logic [3:0][2:0]  pk_index;
  logic [3:0][31:0] pk_data;
  logic [3:0]       pk_last;
  logic [7:0]       tap_valid;
  logic [127:0]     tap_data;

  // TABLE CLIENTS
  logic [CLIENTS-1:0]    tbl_req;
  logic [CLIENTS-1:0]    tbl_mem;
  logic [CLIENTS-1:0]    tbl_write;
  logic [CLIENTS-1:0]    tbl_lock;
  logic [CLIENTS*8-1:0]  tbl_addr;
  logic [CLIENTS*32-1:0] tbl_wdata;
  logic [CLIENTS-1:0]    tbl_gnt;
  logic [CLIENTS-1:0]    tbl_rvalid;
  logic [CLIENTS*32-1:0] tbl_rdata;
  logic                  tbl_clearing;

  // CLASSIFIER AND REFINERS
  logic        cls_start;
  logic [1:0]  cls_slice;
  logic [14:0] cls_shift;
  logic        cls_done;
  logic [1:0]  ref_enable;
  logic [1:0]  ref_restart;
  logic [15:0] ref_start_bin;
  logic [63:0] ref_gain;
  logic [9:0]  ref_carrier;
  logic [63:0] ref_freq;
  logic [63:0] ref_status;
  logic [1:0]  ref_locked;
  logic [1:0]  ref_tap_valid;
  logic [31:0] ref_tap_data;

  // RECORDS
  logic        overrun_clear_valid;
  logic [15:0] overrun_clear;
  logic [15:0] overrun;
  logic [31:0] pending;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ahb_reset_sync (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  reset_pipeline #(
    .SLICES(4)
  ) u_slice_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .released(slices_released)
  );

  // SLICES
  assign stream_valid = {ch3_valid, ch2_valid, ch1_valid, ch0_valid};
  assign stream_tag = {ch3_tag, ch2_tag, ch1_tag, ch0_tag};
  assign stream_i = {ch3_i, ch2_i, ch1_i, ch0_i};
  assign stream_q = {ch3_q, ch2_q, ch1_q, ch0_q};

  cse_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .in_valid(stream_valid[0]),
    .in_tag(stream_tag[0]),
    .in_i(stream_i[0]),
    .in_q(stream_q[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .pk_valid(pk_valid[0]),
    .pk_ready(pk_ready[0]),
    .pk_carrier(pk_carrier[0]),
    .pk_index(pk_index[0]),
    .pk_data(pk_data[0]),
    .pk_last(pk_last[0]),
    .tap_valid(tap_valid[1:0]),
    .tap_data(tap_data[31:0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  cse_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .in_valid(stream_valid[1]),
    .in_tag(stream_tag[1]),
    .in_i(stream_i[1]),
    .in_q(stream_q[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .pk_valid(pk_valid[1]),
    .pk_ready(pk_ready[1]),
    .pk_carrier(pk_carrier[1]),
    .pk_index(pk_index[1]),
    .pk_data(pk_data[1]),
    .pk_last(pk_last[1]),
    .tap_valid(tap_valid[3:2]),
    .tap_data(tap_data[63:32]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  cse_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .in_valid(stream_valid[2]),
    .in_tag(stream_tag[2]),
    .in_i(stream_i[2]),
    .in_q(stream_q[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .pk_valid(pk_valid[2]),
    .pk_ready(pk_ready[2]),
    .pk_carrier(pk_carrier[2]),
    .pk_index(pk_index[2]),
    .pk_data(pk_data[2]),
    .pk_last(pk_last[2]),
    .tap_valid(tap_valid[5:4]),
    .tap_data(tap_data[95:64]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  cse_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .in_valid(stream_valid[3]),
    .in_tag(stream_tag[3]),
    .in_i(stream_i[3]),
    .in_q(stream_q[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .pk_valid(pk_valid[3]),
    .pk_ready(pk_ready[3]),
    .pk_carrier(pk_carrier[3]),
    .pk_index(pk_index[3]),
    .pk_data(pk_data[3]),
    .pk_last(pk_last[3]),
    .tap_valid(tap_valid[7:6]),
    .tap_data(tap_data[127:96]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // top chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // AHB SLAVE AND CROSSING
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hrst_n(ahb_rst_n),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cross_open(cross_open),
    .cross_close(cross_close),
    .cross_addr(cross_addr),
    .cross_write(cross_write),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_core_ready(cross_core_ready),
    .cross_rdata(cross_rdata)
  );

  ahb_crossing u_crossing (
    .hclk(hclk),
    .hrst_n(ahb_rst_n),
    .h_open(cross_open),
    .h_close(cross_close),
    .h_addr(cross_addr),
    .h_write(cross_write),
    .h_wdata(cross_wdata),
    .h_ack(cross_ack),
    .h_core_ready(cross_core_ready),
    .h_rdata(cross_rdata),
    .clk(clk),
    .crst_n(core_rst_n),
    .c_released(slices_released),
    .c_valid(bus_valid),
    .c_write(bus_write),
    .c_addr(bus_addr),
    .c_wdata(bus_wdata),
    .c_done(bus_done),
    .c_result(bus_result)
  );

  // REGISTERS
  top_regs #(
    .THRESH_RESET(THRESH_RESET),
    .REF_GAIN_RESET(REF_GAIN_RESET),
    .ACC_SHIFT_RESET(ACC_SHIFT_RESET)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_result(bus_result),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .thresholds(thresholds),
    .seq_busy(seq_busy),
    .seq_done(seq_done),
    .seq_start(seq_start),
    .seq_cls_req(seq_cls_req),
    .seq_cls_done(seq_cls_done),
    .slice_req(slice_req),
    .slice_write(slice_write),
    .slice_addr(slice_addr),
    .slice_wdata(slice_wdata),
    .slice_gnt(slice_gnt),
    .slice_rvalid(slice_rvalid),
    .slice_rdata(slice_rdata),
    .tbl_req(tbl_req[CLIENT_AHB]),
    .tbl_mem(tbl_mem[CLIENT_AHB]),
    .tbl_addr(tbl_addr[CLIENT_AHB*8 +: 8]),
    .tbl_gnt(tbl_gnt[CLIENT_AHB]),
    .tbl_rvalid(tbl_rvalid[CLIENT_AHB]),
    .tbl_rdata(tbl_rdata[CLIENT_AHB*32 +: 32]),
    .cls_start(cls_start),
    .cls_slice(cls_slice),
    .cls_done(cls_done),
    .ref_enable(ref_enable),
    .ref_restart(ref_restart),
    .ref_start_bin(ref_start_bin),
    .ref_gain(ref_gain),
    .ref_carrier(ref_carrier),
    .ref_freq(ref_freq),
    .ref_status(ref_status),
    .slice_tap_valid(tap_valid),
    .slice_tap_data(tap_data),
    .ref_tap_valid(ref_tap_valid),
    .ref_tap_data(ref_tap_data),
    .overrun(overrun),
    .pending(pending),
    .overrun_clear_valid(overrun_clear_valid),
    .overrun_clear(overrun_clear)
  );

  assign tbl_write[CLIENT_AHB] = 1'b0;
  assign tbl_lock[CLIENT_AHB] = 1'b0;
  assign tbl_wdata[CLIENT_AHB*32 +: 32] = '0;

  // DWELL SEQUENCERS
  dwell_sequencer #(
    .SLICE(2'd0),
    .ACC_SHIFT_RESET(ACC_SHIFT_RESET)
  ) u_sequencer0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(seq_start[0]),
    .busy(seq_busy[0]),
    .finishing(seq_finishing[0]),
    .done(seq_done[0]),
    .census_number(census_number[15:0]),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .dwell_shift(dwell_shift[0]),
    .ahb_req(slice_req[0]),
    .ahb_write(slice_write),
    .ahb_addr(slice_addr),
    .ahb_wdata(slice_wdata[31:0]),
    .ahb_gnt(slice_gnt[0]),
    .ahb_rvalid(slice_rvalid[0]),
    .ahb_rdata(slice_rdata[31:0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .pk_valid(pk_valid[0]),
    .pk_carrier(pk_carrier[0]),
    .pk_index(pk_index[0]),
    .pk_data(pk_data[0]),
    .pk_last(pk_last[0]),
    .pk_ready(pk_ready[0]),
    .tbl_req(tbl_req[0]),
    .tbl_mem(tbl_mem[0]),
    .tbl_write(tbl_write[0]),
    .tbl_addr(tbl_addr[7:0]),
    .tbl_wdata(tbl_wdata[31:0]),
    .tbl_gnt(tbl_gnt[0]),
    .cls_req(seq_cls_req[0]),
    .cls_done(seq_cls_done[0])
  );

  dwell_sequencer #(
    .SLICE(2'd1),
    .ACC_SHIFT_RESET(ACC_SHIFT_RESET)
  ) u_sequencer1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(seq_start[1]),
    .busy(seq_busy[1]),
    .finishing(seq_finishing[1]),
    .done(seq_done[1]),
    .census_number(census_number[31:16]),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .dwell_shift(dwell_shift[1]),
    .ahb_req(slice_req[1]),
    .ahb_write(slice_write),
    .ahb_addr(slice_addr),
    .ahb_wdata(slice_wdata[63:32]),
    .ahb_gnt(slice_gnt[1]),
    .ahb_rvalid(slice_rvalid[1]),
    .ahb_rdata(slice_rdata[63:32]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .pk_valid(pk_valid[1]),
    .pk_carrier(pk_carrier[1]),
    .pk_index(pk_index[1]),
    .pk_data(pk_data[1]),
    .pk_last(pk_last[1]),
    .pk_ready(pk_ready[1]),
    .tbl_req(tbl_req[1]),
    .tbl_mem(tbl_mem[1]),
    .tbl_write(tbl_write[1]),
    .tbl_addr(tbl_addr[15:8]),
    .tbl_wdata(tbl_wdata[63:32]),
    .tbl_gnt(tbl_gnt[1]),
    .cls_req(seq_cls_req[1]),
    .cls_done(seq_cls_done[1])
  );

  dwell_sequencer #(
    .SLICE(2'd2),
    .ACC_SHIFT_RESET(ACC_SHIFT_RESET)
  ) u_sequencer2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(seq_start[2]),
    .busy(seq_busy[2]),
    .finishing(seq_finishing[2]),
    .done(seq_done[2]),
    .census_number(census_number[47:32]),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .dwell_shift(dwell_shift[2]),
    .ahb_req(slice_req[2]),
    .ahb_write(slice_write),
    .ahb_addr(slice_addr),
    .ahb_wdata(slice_wdata[95:64]),
    .ahb_gnt(slice_gnt[2]),
    .ahb_rvalid(slice_rvalid[2]),
    .ahb_rdata(slice_rdata[95:64]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .pk_valid(pk_valid[2]),
    .pk_carrier(pk_carrier[2]),
    .pk_index(pk_index[2]),
    .pk_data(pk_data[2]),
    .pk_last(pk_last[2]),
    .pk_ready(pk_ready[2]),
    .tbl_req(tbl_req[2]),
    .tbl_mem(tbl_mem[2]),
    .tbl_write(tbl_write[2]),
    .tbl_addr(tbl_addr[23:16]),
    .tbl_wdata(tbl_wdata[95:64]),
    .tbl_gnt(tbl_gnt[2]),
    .cls_req(seq_cls_req[2]),
    .cls_done(seq_cls_done[2])
  );

  dwell_sequencer #(
    .SLICE(2'd3),
    .ACC_SHIFT_RESET(ACC_SHIFT_RESET)
  ) u_sequencer3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(seq_start[3]),
    .busy(seq_busy[3]),
    .finishing(seq_finishing[3]),
    .done(seq_done[3]),
    .census_number(census_number[63:48]),
    .dwell_frames(dwell_frames),
    .dwell_cycles(dwell_cycles),
    .silence(silence),
    .lane_offset(lane_offset),
    .acc_shift(acc_shift),
    .dwell_shift(dwell_shift[3]),
    .ahb_req(slice_req[3]),
    .ahb_write(slice_write),
    .ahb_addr(slice_addr),
    .ahb_wdata(slice_wdata[127:96]),
    .ahb_gnt(slice_gnt[3]),
    .ahb_rvalid(slice_rvalid[3]),
    .ahb_rdata(slice_rdata[127:96]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .pk_valid(pk_valid[3]),
    .pk_carrier(pk_carrier[3]),
    .pk_index(pk_index[3]),
    .pk_data(pk_data[3]),
    .pk_last(pk_last[3]),
    .pk_ready(pk_ready[3]),
    .tbl_req(tbl_req[3]),
    .tbl_mem(tbl_mem[3]),
    .tbl_write(tbl_write[3]),
    .tbl_addr(tbl_addr[31:24]),
    .tbl_wdata(tbl_wdata[127:96]),
    .tbl_gnt(tbl_gnt[3]),
    .cls_req(seq_cls_req[3]),
    .cls_done(seq_cls_done[3])
  );

  assign tbl_lock[3:0] = 4'd0;

  // CLASSIFIER
  // The classifier takes the shifts that the dwells of its slice ran with.
  // cls_slice and that sequencer's shifts both hold from start to done.
  assign cls_shift = dwell_shift[cls_slice];

  classifier u_classifier (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(cls_start),
    .slice(cls_slice),
    .thresholds(thresholds),
    .acc_shift(cls_shift),
    .done(cls_done),
    .tbl_req(tbl_req[CLIENT_CLASSIFIER]),
    .tbl_write(tbl_write[CLIENT_CLASSIFIER]),
    .tbl_addr(tbl_addr[CLIENT_CLASSIFIER*8 +: 8]),
    .tbl_wdata(tbl_wdata[CLIENT_CLASSIFIER*32 +: 32]),
    .tbl_gnt(tbl_gnt[CLIENT_CLASSIFIER]),
    .tbl_rvalid(tbl_rvalid[CLIENT_CLASSIFIER]),
    .tbl_rdata(tbl_rdata[CLIENT_CLASSIFIER*32 +: 32])
  );

  assign tbl_mem[CLIENT_CLASSIFIER] = 1'b0;
  assign tbl_lock[CLIENT_CLASSIFIER] = 1'b0;

  // REFINERS
  refiner u_refiner0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ref_enable[0]),
    .restart(ref_restart[0]),
    .start_bin(ref_start_bin[7:0]),
    .gain(ref_gain[31:0]),
    .tap_valid(ref_tap_valid[0]),
    .tap_data(ref_tap_data[15:0]),
    .freq(ref_freq[31:0]),
    .status(ref_status[31:0])
  );

  refiner u_refiner1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(ref_enable[1]),
    .restart(ref_restart[1]),
    .start_bin(ref_start_bin[15:8]),
    .gain(ref_gain[63:32]),
    .tap_valid(ref_tap_valid[1]),
    .tap_data(ref_tap_data[31:16]),
    .freq(ref_freq[63:32]),
    .status(ref_status[63:32])
  );

  assign ref_locked = {ref_status[32], ref_status[0]};

  // TABLES
  table_arbiter #(
    .CLIENTS(CLIENTS)
  ) u_tables (
    .clk(clk),
    .rst_n(core_rst_n),
    .req(tbl_req),
    .mem(tbl_mem),
    .write(tbl_write),
    .lock(tbl_lock),
    .addr(tbl_addr),
    .wdata(tbl_wdata),
    .gnt(tbl_gnt),
    .rvalid(tbl_rvalid),
    .rdata(tbl_rdata),
    .clearing(tbl_clearing)
  );

  // RECORDS
  record_emitter #(
    .SLICES(4)
  ) u_records (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_done(seq_done),
    .slice_finishing(seq_finishing),
    .census_number(census_number),
    .tbl_req(tbl_req[CLIENT_RECORDS]),
    .tbl_lock(tbl_lock[CLIENT_RECORDS]),
    .tbl_addr(tbl_addr[CLIENT_RECORDS*8 +: 8]),
    .tbl_gnt(tbl_gnt[CLIENT_RECORDS]),
    .tbl_rvalid(tbl_rvalid[CLIENT_RECORDS]),
    .tbl_rdata(tbl_rdata[CLIENT_RECORDS*32 +: 32]),
    .ref_enable(ref_enable),
    .ref_carrier(ref_carrier),
    .ref_locked(ref_locked),
    .ref_freq(ref_freq),
    .overrun_clear_valid(overrun_clear_valid),
    .overrun_clear(overrun_clear),
    .overrun(overrun),
    .pending(pending),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready)
  );

  assign tbl_mem[CLIENT_RECORDS] = 1'b0;
  assign tbl_write[CLIENT_RECORDS] = 1'b0;
  assign tbl_wdata[CLIENT_RECORDS*32 +: 32] = '0;

endmodule
