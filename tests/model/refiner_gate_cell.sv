// Behavioural stand-in for the kit's latch-based clock gate cell, for the refiner benches only.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_latched;

endmodule
