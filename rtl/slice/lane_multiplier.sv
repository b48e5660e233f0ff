// Three-stage complex multiplier of the lane: operands, split products, sums.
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

  // SPLIT PRODUCTS
  // Each 17x17 product is formed as a 17x9 signed high part and a 17x8 unsigned
  // low part, so the partial product tree ends at a register and the final
  // carry chain moves to the next stage.
  for (genvar x = 0; x < 4; x++) begin : g_product
    logic signed [16:0] left_value;
    logic signed [8:0]  right_high;
    logic signed [8:0]  right_low;
    logic signed [25:0] product_high;
    logic signed [25:0] product_low;

    assign left_value = left[x];
    assign right_high = right[x][16:8];
    assign right_low = {1'b0, right[x][7:0]};

    always_ff @(posedge clk) begin
      product_high <= left_value * right_high;
      product_low <= left_value * right_low;
    end

    assign product[x] = {product_high, 8'd0} + {{8{product_low[25]}}, product_low};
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
