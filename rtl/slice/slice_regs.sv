// Slice register file behind the configuration bus.
module slice_regs
  import uvira_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [5:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata,
  output logic [1:0]                mode,
  output logic                      dwell_start_request,
  output logic                      abort_request,
  output logic                      est_start,
  output logic [12:0]               dwell_frames,
  output logic [31:0]               dwell_cycles,
  output logic [15:0]               silence,
  output logic [10:0]               lane_offset,
  output logic [4:0]                acc_shift,
  output logic [7:0]                tap_sel,
  output logic [11:0]               tap_shift,
  output logic [4*CARRIERS-1:0]     gain,
  input  logic                      est_gain_we,
  input  logic [TAG_W-1:0]          est_gain_carrier,
  input  logic [3:0]                est_gain,
  input  logic                      dwell_busy,
  input  logic                      est_busy,
  input  logic                      peak_busy,
  input  logic                      clear_busy,
  input  logic [13*CARRIERS-1:0]    frames,
  input  logic [CARRIERS-1:0]       carrier_saturated,
  input  logic [31:0]               frame_count,
  input  logic [31:0]               stall_count,
  input  logic [31:0]               dwell_used
);

  // ADDRESSES
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_DWELL_FRAMES = 6'h01;
  localparam logic [5:0] ADDR_DWELL_CYCLES = 6'h02;
  localparam logic [5:0] ADDR_SILENCE = 6'h03;
  localparam logic [5:0] ADDR_LANE_OFFSET = 6'h04;
  localparam logic [5:0] ADDR_ACC_SHIFT = 6'h05;
  localparam logic [5:0] ADDR_TAP_SEL = 6'h06;
  localparam logic [5:0] ADDR_TAP_SHIFT = 6'h07;
  localparam logic [5:0] ADDR_FRAME_COUNT = 6'h18;
  localparam logic [5:0] ADDR_STALL_COUNT = 6'h19;
  localparam logic [5:0] ADDR_DWELL_USED = 6'h1A;

  // INPUT REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // WRITES
  logic        write_enable;
  logic        dwell_held;
  logic [12:0] frames_written;
  logic [3:0]  tap_shift_first;
  logic [3:0]  tap_shift_second;

  assign tap_shift = {tap_shift_second, 4'd0, tap_shift_first};

  assign write_enable = request_valid && request_write;
  assign dwell_held = dwell_busy || dwell_start_request;

  always_comb begin
    frames_written = request_data[12:0];

    if (frames_written == '0) begin
      frames_written = 13'd1;
    end else if (frames_written > 13'(MAX_DWELL_FRAMES)) begin
      frames_written = 13'(MAX_DWELL_FRAMES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_ENV;
      dwell_frames <= 13'd64;
      dwell_cycles <= 32'h0100_0000;
      silence <= 16'd1024;
      lane_offset <= 11'(LANE_OFFSET_RESET);
      acc_shift <= '0;
      tap_sel <= '0;
      tap_shift_first <= '0;
      tap_shift_second <= '0;
    end else if (write_enable) begin
      case (request_addr)
        ADDR_CTRL: begin
          if (!dwell_held) begin
            mode <= request_data[2:1];
          end
        end

        ADDR_DWELL_FRAMES: begin
          dwell_frames <= frames_written;
        end

        ADDR_DWELL_CYCLES: begin
          dwell_cycles <= request_data;
        end

        ADDR_SILENCE: begin
          silence <= request_data[15:0];
        end

        ADDR_LANE_OFFSET: begin
          lane_offset <= request_data[10:0];
        end

        ADDR_ACC_SHIFT: begin
          acc_shift <= request_data[4:0];
        end

        ADDR_TAP_SEL: begin
          tap_sel <= request_data[7:0];
        end

        ADDR_TAP_SHIFT: begin
          tap_shift_first <= request_data[3:0];
          tap_shift_second <= request_data[11:8];
        end

        default: begin
        end
      endcase
    end
  end

  // GAIN REGISTERS
  // The estimate's write wins over a bus write to the same register.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (!rst_n) begin
        gain[4*c +: 4] <= '0;
      end else if (est_gain_we && est_gain_carrier == TAG_W'(c)) begin
        gain[4*c +: 4] <= est_gain;
      end else if (write_enable && request_addr == 6'h08 + 6'(c)) begin
        gain[4*c +: 4] <= request_data[3:0];
      end
    end
  end

  // COMMANDS
  logic control_write;

  assign control_write = write_enable && request_addr == ADDR_CTRL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dwell_start_request <= 1'b0;
      abort_request <= 1'b0;
      est_start <= 1'b0;
    end else begin
      dwell_start_request <= control_write && request_data[0] && !dwell_held;
      abort_request <= control_write && request_data[4];
      est_start <= control_write && request_data[3];
    end
  end

  // READS
  // The address is held one cycle and the register is read in the cycle before
  // the answer. The answer pipeline then carries six bits instead of 32. A
  // command still on its way to its unit already reads as busy.
  logic        read_valid;
  logic [5:0]  read_addr;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    read_addr <= request_addr;
  end

  always_comb begin
    read_value = '0;

    case (read_addr)
      ADDR_CTRL: begin
        read_value = {26'd0, mode, clear_busy, peak_busy, est_busy || est_start, dwell_held};
      end

      ADDR_DWELL_FRAMES: begin
        read_value = {19'd0, dwell_frames};
      end

      ADDR_DWELL_CYCLES: begin
        read_value = dwell_cycles;
      end

      ADDR_SILENCE: begin
        read_value = {16'd0, silence};
      end

      ADDR_LANE_OFFSET: begin
        read_value = {21'd0, lane_offset};
      end

      ADDR_ACC_SHIFT: begin
        read_value = {27'd0, acc_shift};
      end

      ADDR_TAP_SEL: begin
        read_value = {24'd0, tap_sel};
      end

      ADDR_TAP_SHIFT: begin
        read_value = {20'd0, tap_shift};
      end

      ADDR_FRAME_COUNT: begin
        read_value = frame_count;
      end

      ADDR_STALL_COUNT: begin
        read_value = stall_count;
      end

      ADDR_DWELL_USED: begin
        read_value = dwell_used;
      end

      default: begin
        if (read_addr[5:3] == 3'b001) begin
          read_value = {28'd0, gain[4*read_addr[2:0] +: 4]};
        end else if (read_addr[5:3] == 3'b010) begin
          read_value = {15'd0, carrier_saturated[read_addr[2:0]], 3'd0, frames[13*read_addr[2:0] +: 13]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_valid <= request_valid && !request_write;
      cfg_rvalid <= read_valid;

      if (read_valid) begin
        cfg_rdata <= read_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
