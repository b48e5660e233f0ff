// Butterfly and power pipeline of a lane.
module lane_butterfly (
  input  logic        clk,              // engine clock, stopped while the engine is frozen
  input  logic        read_clk,         // read register clock, ticking in engine cycles of even operations
  input  logic        rst_n,
  input  logic        issue_valid,      // a read of a word pair enters the macros
  input  logic        issue_final,      // the read belongs to the final pass
  input  logic        issue_swap,       // lower word of the pair sits in macro B
  input  logic [6:0]  twiddle_index,    // k of the element that enters the multiplier in this cycle
  input  logic [63:0] mem_a_rdata,
  input  logic [63:0] mem_b_rdata,
  output logic        write_valid,
  output logic        write_swap,       // lower word of the pair sits in macro B
  output logic [63:0] write_low_word,   // lower word of the pair
  output logic [63:0] write_high_word,  // upper word of the pair
  output logic        power_valid,
  output logic [63:0] power_data,       // power of bin k in the low half, bin k + 128 in the high half
  output logic        busy
);

  localparam int DEPTH = 7;

  logic [1:DEPTH]     tag_valid;
  logic [1:DEPTH]     tag_final;
  logic [1:DEPTH]     tag_swap;
  logic [63:0]        read_a;
  logic [63:0]        read_b;
  logic               element_one;
  logic               element_final;
  logic               element_swap;
  logic               a_from_b;
  logic               a_upper;
  logic               b_from_b;
  logic               b_upper;
  logic [63:0]        a_word;
  logic [63:0]        b_word;
  logic [31:0]        point_a;
  logic [31:0]        point_b;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] total_re;
  logic signed [16:0] total_im;
  logic signed [17:0] gap_re;
  logic signed [17:0] gap_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [31:0]        sum_delay [1:4];
  logic signed [15:0] weight_re;
  logic signed [16:0] weight_difference;
  logic signed [16:0] weight_sum;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic [31:0]        first_result;
  logic               power_second;

  // TAG PIPELINE
  // Tag k belongs to the read issued k engine cycles earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {issue_valid, tag_valid[1:DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    tag_final <= {issue_final, tag_final[1:DEPTH-1]};
    tag_swap <= {issue_swap, tag_swap[1:DEPTH-1]};
  end

  assign busy = |tag_valid;

  // READ REGISTERS
  // Loaded only at the end of even operations. The data of a read then stay
  // for the two cycles of its elements, even when a capture write freezes the
  // engine between them.
  always_ff @(posedge read_clk) begin
    read_a <= mem_a_rdata;
    read_b <= mem_b_rdata;
  end

  // ELEMENT SELECTION
  // Element 0 is taken with tag 3 and element 1 with tag 4. Stages 1 to 7
  // pair the same half of both words, and the final pass pairs the two
  // halves of one word.
  assign element_one = tag_valid[4];
  assign element_final = element_one ? tag_final[4] : tag_final[3];
  assign element_swap = element_one ? tag_swap[4] : tag_swap[3];

  assign a_from_b = element_swap ^ (element_one && element_final);
  assign a_upper = element_one && !element_final;
  assign b_from_b = !element_swap ^ (!element_one && element_final);
  assign b_upper = element_one || element_final;

  assign a_word = a_from_b ? read_b : read_a;
  assign b_word = b_from_b ? read_b : read_a;
  assign point_a = a_upper ? a_word[63:32] : a_word[31:0];
  assign point_b = b_upper ? b_word[63:32] : b_word[31:0];

  // SUM AND DIFFERENCE
  assign a_re = point_a[15:0];
  assign a_im = point_a[31:16];
  assign b_re = point_b[15:0];
  assign b_im = point_b[31:16];

  assign total_re = a_re + b_re + 17'sd1;
  assign total_im = a_im + b_im + 17'sd1;
  assign gap_re = a_re - b_re + 18'sd1;
  assign gap_im = a_im - b_im + 18'sd1;

  // 17 bits, since the difference reaches +32768
  assign sum_re = total_re[16:1];
  assign sum_im = total_im[16:1];
  assign difference_re = gap_re[17:1];
  assign difference_im = gap_im[17:1];

  // Sums leave one element per cycle and wait for the write-back of their pair.
  always_ff @(posedge clk) begin
    sum_delay[1] <= {sum_im, sum_re};
    for (int i = 2; i <= 4; i++) begin
      sum_delay[i] <= sum_delay[i-1];
    end
  end

  // TWIDDLE
  lane_twiddle u_twiddle (
    .index(twiddle_index),
    .weight_re(weight_re),
    .weight_difference(weight_difference),
    .weight_sum(weight_sum)
  );

  // MULTIPLIER
  lane_multiplier u_multiplier (
    .clk(clk),
    .power_mode(element_final),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .difference_re(difference_re),
    .difference_im(difference_im),
    .weight_re(weight_re),
    .weight_difference(weight_difference),
    .weight_sum(weight_sum),
    .result_re(product_re),
    .result_im(product_im)
  );

  // ROUND AND SATURATE
  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    logic signed [16:0] shifted;
    shifted = value[31:15];
    if (shifted > 17'sd32767) begin
      return 16'sh7FFF;
    end
    if (shifted < -17'sd32768) begin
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
  assign write_valid = tag_valid[7] && !tag_final[7];
  assign write_swap = tag_swap[7];
  assign write_low_word = {sum_delay[3], sum_delay[4]};
  assign write_high_word = {result_im, result_re, first_result};

  // POWER WORDS
  // Word 2i leaves with tag 6 and word 2i+1 with tag 7, so the words of a
  // frame leave in order.
  assign power_second = tag_valid[7] && tag_final[7];
  assign power_valid = power_second || (tag_valid[6] && tag_final[6]);
  assign power_data = {product_im[31:0], product_re[31:0]};

endmodule
