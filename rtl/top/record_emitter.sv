// Record emitter for the 64-bit record stream.
module record_emitter #(
  parameter int SLICES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // CENSUS EVENTS
  input  logic [SLICES-1:0]    slice_done,
  input  logic [SLICES-1:0]    slice_finishing,
  input  logic [SLICES*16-1:0] census_number,

  // RESULT TABLE
  output logic                 tbl_req,
  output logic                 tbl_lock,
  output logic [7:0]           tbl_addr,
  input  logic                 tbl_gnt,
  input  logic                 tbl_rvalid,
  input  logic [31:0]          tbl_rdata,

  // REFINERS
  input  logic [1:0]           ref_enable,
  input  logic [9:0]           ref_carrier,
  input  logic [1:0]           ref_locked,
  input  logic [63:0]          ref_freq,

  // REGISTERS
  input  logic                 overrun_clear_valid,
  input  logic [15:0]          overrun_clear,
  output logic [15:0]          overrun,
  output logic [SLICES*8-1:0]  pending,

  // RECORD STREAM
  output logic                 rec_valid,
  output logic [63:0]          rec_data,
  output logic                 rec_last,
  input  logic                 rec_ready
);

  localparam int CARRIERS = SLICES * 8;

  typedef enum logic [2:0] {
    SCAN,
    READ_STATUS,
    READ_CLASS,
    WAIT_STATUS,
    WAIT_CLASS
  } state_t;

  state_t                state;
  logic [4:0]            carrier;
  logic [1:0]            carrier_slice;
  logic                  carrier_open;
  logic                  output_free;

  logic [CARRIERS-1:0]   done_mask;
  logic [CARRIERS-1:0]   pending_clear;
  logic [CARRIERS-1:0]   overwritten;
  logic [5:0]            overwritten_count;
  logic [3:0]            slice_overwritten [SLICES];
  logic [5:0]            overwritten_sum;
  logic [16:0]           overrun_next;
  logic [15:0]           overrun_kept;

  logic [31:0]           status_word;
  logic                  refined_valid;
  logic [31:0]           refined_freq;
  logic [63:0]           beat0;
  logic [63:0]           beat1;
  logic [63:0]           beat1_held;

  // DONE MASK
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      done_mask[s*8 +: 8] = {8{slice_done[s]}};
    end
  end

  assign carrier_slice = carrier[4:3];

  // A slice between its final writes and its completion is not copied, to
  // avoid a record that mixes two censuses.
  assign carrier_open = pending[carrier] && !slice_finishing[carrier_slice];

  assign output_free = !rec_valid;

  // COPY SEQUENCE
  // Words 6 and 7 are read in two back-to-back grants under the lock.
  assign tbl_req = (state == READ_STATUS && !slice_finishing[carrier_slice])
                 || (state == READ_CLASS);
  assign tbl_lock = (state == READ_STATUS);
  assign tbl_addr = {carrier, (state == READ_CLASS) ? 3'd7 : 3'd6};

  always_comb begin
    pending_clear = '0;
    if (state == READ_STATUS && tbl_req && tbl_gnt) begin
      pending_clear[carrier] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCAN;
      carrier <= '0;
    end else begin
      case (state)
        SCAN: begin
          if (!carrier_open) begin
            carrier <= carrier + 5'd1;
          end else if (output_free) begin
            state <= READ_STATUS;
          end
        end

        READ_STATUS: begin
          if (tbl_req && tbl_gnt) begin
            state <= READ_CLASS;
          end
        end

        READ_CLASS: begin
          if (tbl_gnt) begin
            state <= WAIT_STATUS;
          end
        end

        WAIT_STATUS: begin
          if (tbl_rvalid) begin
            state <= WAIT_CLASS;
          end
        end

        WAIT_CLASS: begin
          if (tbl_rvalid) begin
            carrier <= carrier + 5'd1;
            state <= SCAN;
          end
        end

        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_STATUS && tbl_rvalid) begin
      status_word <= tbl_rdata;
    end
  end

  // REFINED FREQUENCY
  always_comb begin
    refined_valid = 1'b0;
    refined_freq = '0;
    if (ref_enable[1] && ref_locked[1] && ref_carrier[9:5] == carrier) begin
      refined_valid = 1'b1;
      refined_freq = ref_freq[63:32];
    end
    if (ref_enable[0] && ref_locked[0] && ref_carrier[4:0] == carrier) begin
      refined_valid = 1'b1;
      refined_freq = ref_freq[31:0];
    end
  end

  // BEATS
  assign beat0 = {8'hA5,
                  carrier,
                  tbl_rdata[2:0],
                  tbl_rdata[15:8],
                  status_word[19:16],
                  status_word[13],
                  status_word[14],
                  refined_valid,
                  4'd0,
                  status_word[12:0],
                  census_number[carrier_slice*16 +: 16]};

  assign beat1 = {8'h00, 24'd0, refined_freq};

  // OUTPUT STAGE
  // Both beats are in flops before rec_valid rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      if (state == WAIT_CLASS && tbl_rvalid) begin
        rec_valid <= 1'b1;
        rec_last <= 1'b0;
      end else if (rec_valid && rec_ready) begin
        if (rec_last) begin
          rec_valid <= 1'b0;
          rec_last <= 1'b0;
        end else begin
          rec_last <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_CLASS && tbl_rvalid) begin
      rec_data <= beat0;
      beat1_held <= beat1;
    end else if (rec_valid && rec_ready && !rec_last) begin
      rec_data <= beat1_held;
    end
  end

  // PENDING BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      overwritten <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | done_mask;
      overwritten <= pending & done_mask;
    end
  end

  // OVERRUN COUNT
  // count per slice, then add the slices
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_overwritten[s] = '0;
      for (int t = 0; t < 8; t++) begin
        slice_overwritten[s] = slice_overwritten[s] + {3'd0, overwritten[s*8 + t]};
      end
    end
  end

  always_comb begin
    overwritten_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      overwritten_sum = overwritten_sum + {2'd0, slice_overwritten[s]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overwritten_count <= '0;
    end else begin
      overwritten_count <= overwritten_sum;
    end
  end

  assign overrun_kept = overrun_clear_valid ? (overrun & ~overrun_clear) : overrun;
  assign overrun_next = {1'b0, overrun_kept} + {11'd0, overwritten_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (overrun_next[16]) begin
      overrun <= 16'hFFFF;
    end else begin
      overrun <= overrun_next[15:0];
    end
  end

endmodule
