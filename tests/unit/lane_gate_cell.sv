// Behavioural clock gate standing in for the kit cell in the unit bench.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_gate;

  // The enable settles in the high phase, so taking it at the falling
  // edge matches the cell's low-phase latch in a zero-delay simulation.
  always_ff @(negedge CLK) begin
    open_gate <= GATE || SCE;
  end

  assign GCLK = CLK && open_gate;

endmodule
