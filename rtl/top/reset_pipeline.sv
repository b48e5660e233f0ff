// Reset pipeline from the core reset to the slices.
module reset_pipeline #(
  parameter int SLICES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              released
);

  logic stage1;
  logic stage2;

  // SHARED STAGES
  // Cleared at once. The reset of a slice starts with the core reset and
  // ends three edges after its release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // LAST STAGE PER SLICE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n <= {SLICES{stage2}};
    end
  end

  assign released = &slice_rst_n;

endmodule
