// Post-reset clear of both accumulator banks, one address of each per cycle.
module acc_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_busy,
  output logic [8:0] clear_addr
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= 9'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clear_busy <= 1'b0;
      end
    end
  end

endmodule
