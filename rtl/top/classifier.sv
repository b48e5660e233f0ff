// Modulation classifier of one slice, working from the result table.
module classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   slice,
  input  logic [255:0] thresholds,
  input  logic [14:0]  acc_shift,               // x^4 [14:10], x^2 [9:5], |x|^2 [4:0]
  output logic         done,
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [7:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_gnt,
  input  logic         tbl_rvalid,
  input  logic [31:0]  tbl_rdata
);

  // CLASS CODES
  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_ASK = 3'd1;
  localparam logic [2:0] CLASS_BFSK = 3'd2;
  localparam logic [2:0] CLASS_BPSK = 3'd3;
  localparam logic [2:0] CLASS_QPSK = 3'd4;
  localparam logic [2:0] CLASS_PSK8 = 3'd5;
  localparam logic [2:0] CLASS_QAM16 = 3'd6;

  // RESULT WORDS READ
  localparam logic [2:0] WORD_DC = 3'd0;        // |x|^2 bin-0 power and rate bin
  localparam logic [2:0] WORD_ENVELOPE = 3'd1;  // |x|^2 line 1
  localparam logic [2:0] WORD_SQUARE = 3'd3;    // x^2 line 1
  localparam logic [2:0] WORD_QUAD = 3'd5;      // x^4 line 1
  localparam logic [2:0] WORD_FRAMES = 3'd6;    // fewest frames
  localparam logic [2:0] WORD_CLASS = 3'd7;

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    RESPONSE,
    LOGARITHM,
    TOTALS,
    FEATURES,
    DECIDE,
    WRITE,
    FINISH
  } state_t;

  state_t state;

  // CLOCK GATE
  logic enable;
  logic gclk;

  assign enable = start || state != IDLE || done || !rst_n;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // THRESHOLDS
  logic signed [15:0] thresh_real;
  logic signed [15:0] thresh_ask;
  logic signed [15:0] thresh_tones;
  logic signed [15:0] thresh_quiet;
  logic signed [15:0] thresh_qpsk;
  logic signed [15:0] thresh_qam;
  logic signed [15:0] thresh_signal;
  logic signed [15:0] thresh_loud;

  assign thresh_real = thresholds[15:0];
  assign thresh_ask = thresholds[47:32];
  assign thresh_tones = thresholds[79:64];
  assign thresh_quiet = thresholds[111:96];
  assign thresh_qpsk = thresholds[143:128];
  assign thresh_qam = thresholds[175:160];
  assign thresh_signal = thresholds[207:192];
  assign thresh_loud = thresholds[239:224];

  // SEQUENCE
  logic [1:0]  slice_held;
  logic [2:0]  carrier;
  logic [2:0]  word;
  logic [31:0] word_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slice_held <= '0;
      carrier <= '0;
      word <= WORD_DC;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            slice_held <= slice;
            carrier <= '0;
            word <= WORD_DC;
          end
        end

        REQUEST: begin
          if (tbl_gnt) begin
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (tbl_rvalid) begin
            state <= LOGARITHM;
          end
        end

        LOGARITHM: begin
          case (word)
            WORD_DC: begin
              word <= WORD_ENVELOPE;
              state <= REQUEST;
            end
            WORD_ENVELOPE: begin
              word <= WORD_SQUARE;
              state <= REQUEST;
            end
            WORD_SQUARE: begin
              word <= WORD_QUAD;
              state <= REQUEST;
            end
            WORD_QUAD: begin
              word <= WORD_FRAMES;
              state <= REQUEST;
            end
            default: begin
              state <= TOTALS;
            end
          endcase
        end

        TOTALS: begin
          state <= FEATURES;
        end

        FEATURES: begin
          state <= DECIDE;
        end

        DECIDE: begin
          word <= WORD_CLASS;
          state <= WRITE;
        end

        WRITE: begin
          if (tbl_gnt) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          word <= WORD_DC;
          carrier <= carrier + 3'd1;

          if (carrier == 3'd7) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= REQUEST;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TABLE REQUESTS
  logic [2:0] class_code;
  logic [7:0] rate_bin;

  assign tbl_req = state == REQUEST || state == WRITE;
  assign tbl_write = state == WRITE;
  assign tbl_addr = {slice_held, carrier, word};
  assign tbl_wdata = (state == WRITE) ? {16'd0, rate_bin, 5'd0, class_code} : 32'd0;

  // READ DATA
  always_ff @(posedge gclk) begin
    if (state == RESPONSE && tbl_rvalid) begin
      word_data <= tbl_rdata;
    end
  end

  // LOGARITHM
  // The frame count is an integer below 2^13, read as a FLOAT24 of exponent 0.
  logic [23:0] log_input;
  logic [12:0] log_value;

  assign log_input = (word == WORD_FRAMES) ? {11'd0, word_data[12:0]} : word_data[23:0];

  classifier_log u_log (
    .value(log_input),
    .log_value(log_value)
  );

  logic [12:0] dc_log;
  logic [12:0] envelope_log;
  logic [12:0] square_log;
  logic [12:0] quad_log;
  logic [12:0] frames_log;
  logic        dc_zero;
  logic        frames_zero;
  logic        has_envelope;
  logic        has_square;
  logic        has_quad;

  always_ff @(posedge gclk) begin
    if (state == LOGARITHM) begin
      case (word)
        WORD_DC: begin
          dc_log <= log_value;
          dc_zero <= word_data[23:0] == 24'd0;
          rate_bin <= word_data[31:24];
        end
        WORD_ENVELOPE: begin
          envelope_log <= log_value;
          has_envelope <= word_data != 32'd0;
        end
        WORD_SQUARE: begin
          square_log <= log_value;
          has_square <= word_data != 32'd0;
        end
        WORD_QUAD: begin
          quad_log <= log_value;
          has_quad <= word_data != 32'd0;
        end
        default: begin
          frames_log <= log_value;
          frames_zero <= word_data[12:0] == 13'd0;
        end
      endcase
    end
  end

  // TOTALS
  // Each logarithm takes back the shift of its dwell. The x^4 total also
  // takes back the 2^20 of the x^4 scaling and the frame count.
  logic signed [15:0] dc_total;
  logic signed [15:0] square_total;
  logic signed [15:0] quad_total;
  logic signed [15:0] envelope;

  always_ff @(posedge gclk) begin
    if (state == TOTALS) begin
      dc_total <= 16'(dc_log) + {5'd0, acc_shift[4:0], 6'd0};
      square_total <= 16'(square_log) + {5'd0, acc_shift[9:5], 6'd0};
      quad_total <= 16'(quad_log) + {4'd0, 6'(acc_shift[14:10]) + 6'd20, 6'd0} + 16'(frames_log);
      envelope <= has_envelope ? 16'(envelope_log) - 16'(dc_log) : 16'sd0;
    end
  end

  // FEATURES
  logic signed [15:0] square;
  logic signed [15:0] quad;
  logic signed [15:0] kurtosis;
  logic signed [15:0] balance;

  always_ff @(posedge gclk) begin
    if (state == FEATURES) begin
      square <= square_total - dc_total;
      quad <= quad_total - (dc_total <<< 1);
      kurtosis <= quad_total - (square_total <<< 1);
      balance <= quad_total - (dc_total <<< 1) - (envelope >>> 1);
    end
  end

  // DECISION
  logic real_valued;
  logic amplitude_keyed;
  logic two_tones;
  logic no_signal;

  assign real_valued = has_square && square >= thresh_real;
  assign amplitude_keyed = (has_quad && kurtosis >= thresh_ask) || (has_envelope && envelope >= thresh_loud);
  assign two_tones = has_square && square >= thresh_tones && (!has_envelope || envelope < thresh_quiet);
  assign no_signal = !has_square || square < thresh_signal;

  always_ff @(posedge gclk) begin
    if (state == DECIDE) begin
      if (dc_zero || frames_zero) begin
        class_code <= CLASS_NONE;
      end else if (real_valued) begin
        class_code <= amplitude_keyed ? CLASS_ASK : CLASS_BPSK;
      end else if (two_tones) begin
        class_code <= CLASS_BFSK;
      end else if (no_signal) begin
        class_code <= CLASS_NONE;
      end else if (has_quad && balance >= thresh_qpsk) begin
        class_code <= CLASS_QPSK;
      end else if (has_quad && quad >= thresh_qam) begin
        class_code <= CLASS_QAM16;
      end else begin
        class_code <= CLASS_PSK8;
      end
    end
  end

endmodule
