// Register file and census control of the top.
module top_regs #(
  parameter logic [255:0] THRESH_RESET = '0,
  parameter logic [31:0]  REF_GAIN_RESET = '0,
  parameter logic [14:0]  ACC_SHIFT_RESET = '0
) (
  input  logic         clk,
  input  logic         rst_n,

  // CROSSING
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [13:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_result,

  // DWELL SETTINGS
  output logic [12:0]  dwell_frames,
  output logic [31:0]  dwell_cycles,
  output logic [15:0]  silence,
  output logic [10:0]  lane_offset,
  output logic [14:0]  acc_shift,
  output logic [255:0] thresholds,

  // SEQUENCERS
  input  logic [3:0]   seq_busy,
  input  logic [3:0]   seq_done,
  output logic [3:0]   seq_start,
  input  logic [3:0]   seq_cls_req,
  output logic [3:0]   seq_cls_done,

  // SLICE REGISTERS THROUGH THE SEQUENCERS
  output logic [3:0]   slice_req,
  output logic         slice_write,
  output logic [5:0]   slice_addr,
  output logic [127:0] slice_wdata,
  input  logic [3:0]   slice_gnt,
  input  logic [3:0]   slice_rvalid,
  input  logic [127:0] slice_rdata,

  // RESULT TABLE AND PEAK LIST
  output logic         tbl_req,
  output logic         tbl_mem,
  output logic [7:0]   tbl_addr,
  input  logic         tbl_gnt,
  input  logic         tbl_rvalid,
  input  logic [31:0]  tbl_rdata,

  // CLASSIFIER
  output logic         cls_start,
  output logic [1:0]   cls_slice,
  input  logic         cls_done,

  // REFINERS
  output logic [1:0]   ref_enable,
  output logic [1:0]   ref_restart,
  output logic [15:0]  ref_start_bin,
  output logic [63:0]  ref_gain,
  output logic [9:0]   ref_carrier,
  input  logic [63:0]  ref_freq,
  input  logic [63:0]  ref_status,
  input  logic [7:0]   slice_tap_valid,
  input  logic [127:0] slice_tap_data,
  output logic [1:0]   ref_tap_valid,
  output logic [31:0]  ref_tap_data,

  // RECORD EMITTER
  input  logic [15:0]  overrun,
  input  logic [31:0]  pending,
  output logic         overrun_clear_valid,
  output logic [15:0]  overrun_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4531;
  localparam logic [31:0] REF_CTRL_MASK = 32'h0FFF_011F;
  localparam logic [31:0] REF_GAIN_MASK = 32'hFF1F_0F1F;

  typedef enum logic [3:0] {
    A_IDLE,
    A_SLICE,
    A_SLICE_WAIT,
    A_TABLE,
    A_TABLE_WAIT,
    A_REF_TABLE,
    A_REF_TABLE_WAIT,
    A_TAP_SELECT,
    A_TAP_SHIFT,
    A_REF_SETTLE
  } access_t;

  access_t     access;
  logic [4:0]  local_word;
  logic        local_region;
  logic        counter_region;
  logic        gain_region;
  logic        table_region;
  logic [31:0] local_data;
  logic [1:0]  target_slice;
  logic        ref_index;
  logic [3:0]  slice_waiting;
  logic [3:0]  settle_count;

  logic        run;
  logic [3:0]  slice_enable;
  logic        start_request;
  logic [15:0] census_count;
  logic [2:0]  done_count;
  logic [31:0] ref_ctrl [2];
  logic [31:0] ref_gain_reg [2];
  logic [31:0] thresh [8];

  logic        cls_active;
  logic [1:0]  cls_last;
  logic        cls_found;
  logic [1:0]  cls_pick;

  // DECODE
  assign local_word = bus_addr[4:0];
  assign local_region = (bus_addr[13:5] == 9'd0);
  assign counter_region = (bus_addr[13:3] == 11'd4);
  assign gain_region = (bus_addr[13:5] == 9'd2);
  assign table_region = (bus_addr[13:8] == 6'd1) || (bus_addr[13:8] == 6'd2);

  // LOCAL READ
  always_comb begin
    local_data = '0;
    case (local_word)
      5'd0: local_data = ID_VALUE;
      5'd1: local_data = {24'd0, slice_enable, 3'd0, run};
      5'd2: local_data = {census_count, 11'd0, |seq_busy, seq_busy};
      5'd3: local_data = {19'd0, dwell_frames};
      5'd4: local_data = dwell_cycles;
      5'd5: local_data = {16'd0, silence};
      5'd6: local_data = {21'd0, lane_offset};
      5'd7: local_data = {11'd0, acc_shift[14:10], 3'd0, acc_shift[9:5], 3'd0, acc_shift[4:0]};
      5'd16: local_data = ref_ctrl[0];
      5'd17: local_data = ref_gain_reg[0];
      5'd18: local_data = ref_freq[31:0];
      5'd19: local_data = ref_status[31:0];
      5'd20: local_data = ref_ctrl[1];
      5'd21: local_data = ref_gain_reg[1];
      5'd22: local_data = ref_freq[63:32];
      5'd23: local_data = ref_status[63:32];
      5'd24: local_data = {16'd0, overrun};
      5'd25: local_data = pending;
      default: begin
        if (local_word[4:3] == 2'b01) begin
          local_data = thresh[local_word[2:0]];
        end
      end
    endcase
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= A_IDLE;
      bus_done <= 1'b0;
      bus_result <= '0;
      target_slice <= '0;
      ref_index <= 1'b0;
      slice_req <= '0;
      slice_write <= 1'b0;
      slice_addr <= '0;
      slice_wdata <= '0;
      slice_waiting <= '0;
      settle_count <= '0;
      tbl_req <= 1'b0;
      tbl_mem <= 1'b0;
      tbl_addr <= '0;
      ref_restart <= '0;
      ref_start_bin <= '0;
      run <= 1'b0;
      slice_enable <= 4'hF;
      start_request <= 1'b0;
      dwell_frames <= 13'd64;
      dwell_cycles <= 32'h0100_0000;
      silence <= 16'd1024;
      lane_offset <= 11'd550;
      acc_shift <= ACC_SHIFT_RESET;
      overrun_clear_valid <= 1'b0;
      overrun_clear <= '0;
      for (int k = 0; k < 2; k++) begin
        ref_ctrl[k] <= '0;
        ref_gain_reg[k] <= REF_GAIN_RESET;
      end
      for (int k = 0; k < 8; k++) begin
        thresh[k] <= THRESH_RESET[k*32 +: 32];
      end
    end else begin
      bus_done <= 1'b0;
      start_request <= 1'b0;
      overrun_clear_valid <= 1'b0;
      ref_restart <= '0;

      case (access)
        A_IDLE: begin
          if (bus_valid && local_region) begin
            bus_result <= bus_write ? 32'd0 : local_data;
            bus_done <= 1'b1;
            if (bus_write) begin
              case (local_word)
                5'd1: begin
                  run <= bus_wdata[0];
                  start_request <= bus_wdata[1];
                  slice_enable <= bus_wdata[7:4];
                end
                5'd3: dwell_frames <= bus_wdata[12:0];
                5'd4: dwell_cycles <= bus_wdata;
                5'd5: silence <= bus_wdata[15:0];
                5'd6: lane_offset <= bus_wdata[10:0];
                5'd7: acc_shift <= {bus_wdata[20:16], bus_wdata[12:8], bus_wdata[4:0]};
                5'd16, 5'd20: begin
                  ref_ctrl[local_word[2]] <= bus_wdata & REF_CTRL_MASK;
                  ref_index <= local_word[2];
                  bus_done <= 1'b0;
                  access <= A_REF_TABLE;
                end
                5'd17, 5'd21: begin
                  ref_gain_reg[local_word[2]] <= bus_wdata & REF_GAIN_MASK;
                end
                5'd24: begin
                  overrun_clear_valid <= 1'b1;
                  overrun_clear <= bus_wdata[15:0];
                end
                default: begin
                  if (local_word[4:3] == 2'b01) begin
                    thresh[local_word[2:0]] <= bus_wdata;
                  end
                end
              endcase
            end
          end else if (bus_valid && (counter_region || gain_region)) begin
            slice_write <= bus_write && gain_region;
            if (gain_region) begin
              target_slice <= bus_addr[4:3];
              slice_addr <= {3'b001, bus_addr[2:0]};
            end else begin
              target_slice <= bus_addr[1:0];
              slice_addr <= bus_addr[2] ? 6'h19 : 6'h18;
            end
            slice_wdata <= {4{bus_wdata}};
            access <= A_SLICE;
          end else if (bus_valid && table_region) begin
            tbl_req <= 1'b1;
            tbl_mem <= bus_addr[9];
            tbl_addr <= bus_addr[7:0];
            access <= A_TABLE;
          end else if (bus_valid) begin
            bus_result <= '0;
            bus_done <= 1'b1;
          end
        end

        A_SLICE: begin
          if (slice_req == 4'd0) begin
            slice_req[target_slice] <= 1'b1;
          end else if (slice_gnt[target_slice]) begin
            slice_req <= '0;
            if (slice_write) begin
              bus_result <= '0;
              bus_done <= 1'b1;
              access <= A_IDLE;
            end else begin
              access <= A_SLICE_WAIT;
            end
          end
        end

        A_SLICE_WAIT: begin
          if (slice_rvalid[target_slice]) begin
            bus_result <= slice_rdata[target_slice*32 +: 32];
            bus_done <= 1'b1;
            access <= A_IDLE;
          end
        end

        A_TABLE: begin
          if (tbl_gnt) begin
            tbl_req <= 1'b0;
            access <= A_TABLE_WAIT;
          end
        end

        A_TABLE_WAIT: begin
          if (tbl_rvalid) begin
            bus_result <= tbl_rdata;
            bus_done <= 1'b1;
            access <= A_IDLE;
          end
        end

        // REFINER SET-UP
        // start bin 0 takes the carrier's rate bin from result word 0
        A_REF_TABLE: begin
          if (ref_ctrl[ref_index][23:16] != 8'd0) begin
            if (ref_index) begin
              ref_start_bin[15:8] <= ref_ctrl[1][23:16];
            end else begin
              ref_start_bin[7:0] <= ref_ctrl[0][23:16];
            end
            access <= A_TAP_SELECT;
          end else if (!tbl_req) begin
            tbl_req <= 1'b1;
            tbl_mem <= 1'b0;
            tbl_addr <= {ref_ctrl[ref_index][4:0], 3'd0};
          end else if (tbl_gnt) begin
            tbl_req <= 1'b0;
            access <= A_REF_TABLE_WAIT;
          end
        end

        A_REF_TABLE_WAIT: begin
          if (tbl_rvalid) begin
            if (ref_index) begin
              ref_start_bin[15:8] <= tbl_rdata[31:24];
            end else begin
              ref_start_bin[7:0] <= tbl_rdata[31:24];
            end
            access <= A_TAP_SELECT;
          end
        end

        A_TAP_SELECT: begin
          if (slice_waiting == 4'd0 && slice_req == 4'd0) begin
            slice_req <= 4'hF;
            slice_waiting <= 4'hF;
            slice_write <= 1'b1;
            slice_addr <= 6'h06;
            for (int s = 0; s < 4; s++) begin
              slice_wdata[s*32 +: 32] <= {24'd0,
                                          ref_ctrl[1][8] && (ref_ctrl[1][4:3] == s[1:0]),
                                          ref_ctrl[1][2:0],
                                          ref_ctrl[0][8] && (ref_ctrl[0][4:3] == s[1:0]),
                                          ref_ctrl[0][2:0]};
            end
          end else begin
            slice_req <= slice_req & ~slice_gnt;
            slice_waiting <= slice_waiting & ~slice_gnt;
            if ((slice_waiting & ~slice_gnt) == 4'd0) begin
              access <= A_TAP_SHIFT;
            end
          end
        end

        A_TAP_SHIFT: begin
          if (slice_waiting == 4'd0 && slice_req == 4'd0) begin
            slice_req <= 4'hF;
            slice_waiting <= 4'hF;
            slice_write <= 1'b1;
            slice_addr <= 6'h07;
            slice_wdata <= {4{20'd0, ref_ctrl[1][27:24], 4'd0, ref_ctrl[0][27:24]}};
          end else begin
            slice_req <= slice_req & ~slice_gnt;
            slice_waiting <= slice_waiting & ~slice_gnt;
            if ((slice_waiting & ~slice_gnt) == 4'd0) begin
              settle_count <= 4'd15;
              access <= A_REF_SETTLE;
            end
          end
        end

        // taps of the old carrier leave the slice pipeline before the restart
        A_REF_SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 4'd0) begin
            ref_restart[ref_index] <= 1'b1;
            bus_result <= '0;
            bus_done <= 1'b1;
            access <= A_IDLE;
          end
        end

        default: begin
          access <= A_IDLE;
        end
      endcase
    end
  end

  // SETTINGS OUT
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      thresholds[k*32 +: 32] = thresh[k];
    end
  end

  assign ref_enable = {ref_ctrl[1][8], ref_ctrl[0][8]};
  assign ref_carrier = {ref_ctrl[1][4:0], ref_ctrl[0][4:0]};
  assign ref_gain = {ref_gain_reg[1], ref_gain_reg[0]};

  // CENSUS CONTROL
  // A slice starts when it is enabled, idle and asked. A start is not
  // repeated in the cycle before its sequencer shows busy.
  always_comb begin
    done_count = '0;
    for (int s = 0; s < 4; s++) begin
      done_count = done_count + {2'd0, seq_done[s]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_start <= '0;
      census_count <= '0;
    end else begin
      seq_start <= ~seq_busy & ~seq_start & slice_enable & {4{run | start_request}};
      census_count <= census_count + {13'd0, done_count};
    end
  end

  // CLASSIFIER REQUESTS
  always_comb begin
    cls_found = 1'b0;
    cls_pick = cls_last;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] index;
      index = cls_last + 2'(k);
      if (!cls_found && seq_cls_req[index]) begin
        cls_found = 1'b1;
        cls_pick = index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_active <= 1'b0;
      cls_last <= 2'd3;
      cls_start <= 1'b0;
      cls_slice <= '0;
      seq_cls_done <= '0;
    end else begin
      cls_start <= 1'b0;
      seq_cls_done <= '0;
      if (cls_active) begin
        if (cls_done) begin
          cls_active <= 1'b0;
          seq_cls_done[cls_slice] <= 1'b1;
        end
      end else if (cls_found && seq_cls_done == 4'd0) begin
        cls_active <= 1'b1;
        cls_start <= 1'b1;
        cls_slice <= cls_pick;
        cls_last <= cls_pick;
      end
    end
  end

  // REFINER TAPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tap_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        ref_tap_valid[k] <= ref_ctrl[k][8] && slice_tap_valid[ref_ctrl[k][4:3]*2 + k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      ref_tap_data[k*16 +: 16] <= slice_tap_data[ref_ctrl[k][4:3]*32 + k*16 +: 16];
    end
  end

endmodule
