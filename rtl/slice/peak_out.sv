// Peak word stream to the top, driven from flops, with a registered ready.
module peak_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [2:0]  in_carrier,
  input  logic [2:0]  in_index,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [2:0]  pk_carrier,
  output logic [2:0]  pk_index,
  output logic [31:0] pk_data,
  output logic        pk_last,
  output logic        peak_done
);

  // OFFER STATE
  logic ready_q;
  logic offered;
  logic holding;
  logic taken;
  logic holding_next;

  // The word offered in the previous cycle moved if the top was ready then.
  // The search's word count names the word behind the offered one.
  assign taken = offered && ready_q;
  assign in_ready = !holding || taken;
  assign holding_next = (holding && !taken) || in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered <= 1'b0;
      holding <= 1'b0;
      pk_valid <= 1'b0;
      peak_done <= 1'b0;
    end else begin
      ready_q <= pk_ready;
      offered <= pk_valid;
      holding <= holding_next;
      pk_valid <= holding_next && !pk_valid;
      peak_done <= taken && pk_last;
    end
  end

  // SEARCH WORD TO OFFERED WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_carrier <= 3'd0;
      pk_index <= 3'd0;
      pk_data <= 32'd0;
      pk_last <= 1'b0;
    end else if (in_valid && in_ready) begin
      pk_carrier <= in_carrier;
      pk_index <= in_index;
      pk_data <= in_data;
      pk_last <= in_last;
    end
  end

endmodule
