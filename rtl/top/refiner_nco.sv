// Phase accumulator of the refiner NCO.
module refiner_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic [31:0] step,
  output logic [31:0] phase
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end
    else if (clear) begin
      phase <= '0;
    end
    else if (advance) begin
      phase <= phase + step;
    end
  end

endmodule
