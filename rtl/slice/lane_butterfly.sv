// Butterfly and power pipeline of a lane, from the frame macro outputs to write-back and power words.
module lane_butterfly (
  input  logic        clk,              // engine clock, stopped while the engine is frozen
  input  logic        rst_n,
  input  logic        issue_valid,      // a read of a word pair enters the macros
  input  logic [2:0]  issue_stage,      // 0 to 6 for stages 1 to 7, 7 for the final pass
  input  logic [5:0]  issue_pair,
  input  logic [1:0]  issue_slot,
  input  logic [2:0]  issue_carrier,
  input  logic        issue_swap,       // lower word of the pair sits in macro B
  input  logic [63:0] mem_a_rdata,
  input  logic [63:0] mem_b_rdata,
  output logic        write_valid,
  output logic [2:0]  write_stage,
  output logic [5:0]  write_pair,
  output logic [1:0]  write_slot,
  output logic        write_swap,       // lower word of the pair sits in macro B
  output logic [63:0] write_low_word,   // lower word of the pair
  output logic [63:0] write_high_word,  // upper word of the pair
  output logic        power_valid,
  output logic [2:0]  power_carrier,
  output logic [6:0]  power_pair,
  output logic [63:0] power_data,       // power of bin k in the low half, bin k + 128 in the high half
  output logic        power_last,
  output logic        busy
);

  localparam int DEPTH = 7;

  typedef struct packed {
    logic       valid;
    logic [2:0] stage;
    logic [5:0] pair;
    logic [1:0] slot;
    logic [2:0] carrier;
    logic       swap;
  } tag_t;

  tag_t               tag [1:DEPTH];
  logic [63:0]        read_a;
  logic [63:0]        read_b;
  logic [6:0]         twiddle_index;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic [63:0]        low_word;
  logic [63:0]        high_word;
  logic               final_pass;
  logic [31:0]        point_a [2];
  logic [31:0]        point_b [2];
  logic signed [15:0] sum_re [2];
  logic signed [15:0] sum_im [2];
  logic signed [16:0] difference_re [2];
  logic signed [16:0] difference_im [2];
  logic signed [15:0] hold_sum_re;
  logic signed [15:0] hold_sum_im;
  logic signed [16:0] hold_difference_re;
  logic signed [16:0] hold_difference_im;
  logic signed [15:0] element_sum_re;
  logic signed [15:0] element_sum_im;
  logic signed [16:0] element_difference_re;
  logic signed [16:0] element_difference_im;
  logic               element_power;
  logic [3:0][16:0]   operand_a;
  logic [3:0][16:0]   operand_b;
  logic               power_mode;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic [31:0]        first_result;
  logic [63:0]        sums_early;
  logic [63:0]        sums_late;
  logic               power_second;
  tag_t               power_tag;
  logic [6:0]         power_word;

  // TAG PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[1].valid <= issue_valid;
      tag[1].stage <= issue_stage;
      tag[1].pair <= issue_pair;
      tag[1].slot <= issue_slot;
      tag[1].carrier <= issue_carrier;
      tag[1].swap <= issue_swap;
      for (int i = 2; i <= DEPTH; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int i = 1; i <= DEPTH; i++) begin
      busy = busy | tag[i].valid;
    end
  end

  // READ REGISTERS
  always_ff @(posedge clk) begin
    read_a <= mem_a_rdata;
    read_b <= mem_b_rdata;
  end

  // TWIDDLE
  // Element 0 is looked up while its read is in the macro, element 1 a cycle later.
  function automatic logic [6:0] twiddle_of(input logic [2:0] stage, input logic [5:0] pair, input logic element);
    logic [5:0] span_mask;
    logic [6:0] base;
    span_mask = 6'h3F >> stage;
    base = {pair & span_mask, element};
    return base << stage;
  endfunction

  always_comb begin
    if (tag[2].valid) begin
      twiddle_index = twiddle_of(tag[2].stage, tag[2].pair, 1'b0);
    end else begin
      twiddle_index = twiddle_of(tag[3].stage, tag[3].pair, 1'b1);
    end
  end

  lane_twiddle u_twiddle (
    .index(twiddle_index),
    .weight_re(twiddle_re),
    .weight_im(twiddle_im)
  );

  always_ff @(posedge clk) begin
    weight_re <= twiddle_re;
    weight_im <= twiddle_im;
  end

  // SUMS AND DIFFERENCES
  // Stages 1 to 7 pair the same half of both words; the final pass pairs
  // the two halves of each word.
  assign low_word = tag[3].swap ? read_b : read_a;
  assign high_word = tag[3].swap ? read_a : read_b;
  assign final_pass = (tag[3].stage == 3'd7);

  assign point_a[0] = low_word[31:0];
  assign point_b[0] = final_pass ? low_word[63:32] : high_word[31:0];
  assign point_a[1] = final_pass ? high_word[31:0] : low_word[63:32];
  assign point_b[1] = high_word[63:32];

  for (genvar e = 0; e < 2; e++) begin : g_element
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [16:0] total_re;
    logic signed [16:0] total_im;
    logic signed [17:0] gap_re;
    logic signed [17:0] gap_im;

    assign a_re = point_a[e][15:0];
    assign a_im = point_a[e][31:16];
    assign b_re = point_b[e][15:0];
    assign b_im = point_b[e][31:16];

    assign total_re = a_re + b_re + 17'sd1;
    assign total_im = a_im + b_im + 17'sd1;
    assign gap_re = a_re - b_re + 18'sd1;
    assign gap_im = a_im - b_im + 18'sd1;

    // the difference reaches +32768, so it keeps 17 bits
    assign sum_re[e] = total_re[16:1];
    assign sum_im[e] = total_im[16:1];
    assign difference_re[e] = gap_re[17:1];
    assign difference_im[e] = gap_im[17:1];
  end

  // ELEMENT 1 HOLD
  always_ff @(posedge clk) begin
    hold_sum_re <= sum_re[1];
    hold_sum_im <= sum_im[1];
    hold_difference_re <= difference_re[1];
    hold_difference_im <= difference_im[1];
  end

  // MULTIPLIER OPERANDS
  always_comb begin
    if (tag[3].valid) begin
      element_sum_re = sum_re[0];
      element_sum_im = sum_im[0];
      element_difference_re = difference_re[0];
      element_difference_im = difference_im[0];
      element_power = final_pass;
    end else begin
      element_sum_re = hold_sum_re;
      element_sum_im = hold_sum_im;
      element_difference_re = hold_difference_re;
      element_difference_im = hold_difference_im;
      element_power = (tag[4].stage == 3'd7);
    end
  end

  // Twiddle product: P1 = d.re W.re, P2 = d.im W.im, P3 = d.re W.im, P4 = d.im W.re.
  // Power: P1 + P2 = |X0|^2 from the sum, P3 + P4 = |X1|^2 from the difference.
  always_comb begin
    power_mode = element_power;
    if (element_power) begin
      operand_a[0] = {element_sum_re[15], element_sum_re};
      operand_b[0] = {element_sum_re[15], element_sum_re};
      operand_a[1] = {element_sum_im[15], element_sum_im};
      operand_b[1] = {element_sum_im[15], element_sum_im};
      operand_b[2] = element_difference_re;
      operand_b[3] = element_difference_im;
    end else begin
      operand_a[0] = element_difference_re;
      operand_b[0] = {weight_re[15], weight_re};
      operand_a[1] = element_difference_im;
      operand_b[1] = {weight_im[15], weight_im};
      operand_b[2] = {weight_im[15], weight_im};
      operand_b[3] = {weight_re[15], weight_re};
    end
    operand_a[2] = element_difference_re;
    operand_a[3] = element_difference_im;
  end

  lane_multiplier u_multiplier (
    .clk(clk),
    .power_mode(power_mode),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .sum_re(product_re),
    .sum_im(product_im)
  );

  // ROUND AND SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    logic signed [18:0] shifted;
    shifted = value[33:15];
    if (shifted > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (shifted < -19'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  assign result_re = saturate(product_re);
  assign result_im = saturate(product_im);

  always_ff @(posedge clk) begin
    first_result <= {result_im, result_re};
  end

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (tag[3].valid) begin
      sums_early <= {sum_im[1], sum_re[1], sum_im[0], sum_re[0]};
    end
    if (tag[5].valid) begin
      sums_late <= sums_early;
    end
  end

  assign write_valid = tag[7].valid && (tag[7].stage != 3'd7);
  assign write_stage = tag[7].stage;
  assign write_pair = tag[7].pair;
  assign write_slot = tag[7].slot;
  assign write_swap = tag[7].swap;
  assign write_low_word = sums_late;
  assign write_high_word = {result_im, result_re, first_result};

  // POWER WORDS
  // Word 2i leaves with tag 6 and word 2i+1 with tag 7; bin pair k = bitrev7(word).
  assign power_second = tag[7].valid && (tag[7].stage == 3'd7);
  assign power_tag = power_second ? tag[7] : tag[6];
  assign power_valid = power_second || (tag[6].valid && (tag[6].stage == 3'd7));
  assign power_word = {power_tag.pair, power_second};
  assign power_carrier = power_tag.carrier;
  assign power_data = {product_im[31:0], product_re[31:0]};
  assign power_last = (power_word == 7'd127);

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      power_pair[i] = power_word[6-i];
    end
  end

endmodule
