// Three-stage complex multiplier of the lane: operands, products, sums.
module lane_multiplier (
  input  logic               clk,
  input  logic               power_mode,     // squares summed instead of a twiddle product
  input  logic [3:0][16:0]   operand_a,
  input  logic [3:0][16:0]   operand_b,
  output logic signed [33:0] sum_re,         // P1 - P2 + 2^14, or P1 + P2 in power mode
  output logic signed [33:0] sum_im          // P3 + P4 + 2^14, or P3 + P4 in power mode
);

  logic [3:0][16:0]   left;
  logic [3:0][16:0]   right;
  logic               power_operands;
  logic               power_products;
  logic signed [33:0] product [4];
  logic signed [33:0] rounding;

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    left <= operand_a;
    right <= operand_b;
    power_operands <= power_mode;
  end

  // PRODUCTS
  for (genvar x = 0; x < 4; x++) begin : g_product
    logic signed [16:0] left_value;
    logic signed [16:0] right_value;
    logic signed [33:0] product_value;

    assign left_value = left[x];
    assign right_value = right[x];

    always_ff @(posedge clk) begin
      product_value <= left_value * right_value;
    end

    assign product[x] = product_value;
  end

  always_ff @(posedge clk) begin
    power_products <= power_operands;
  end

  // SUMS
  assign rounding = power_products ? 34'sd0 : 34'sd16384;

  always_ff @(posedge clk) begin
    if (power_products) begin
      sum_re <= product[0] + product[1];
    end else begin
      sum_re <= product[0] - product[1] + 34'sd16384;
    end
    sum_im <= product[2] + product[3] + rounding;
  end

endmodule
