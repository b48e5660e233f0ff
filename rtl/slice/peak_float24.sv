// FLOAT24 form of an unsigned 33-bit power.
module peak_float24 (
  input  logic [32:0] value,
  output logic [23:0] word
);

  // EXPONENT FROM THE LEADING ONE ABOVE BIT 17
  logic [5:0]  exponent;
  logic [17:0] mantissa;

  always_comb begin
    exponent = 6'd0;
    for (int position = 18; position <= 32; position++) begin
      if (value[position]) begin
        exponent = 6'(position - 17);
      end
    end
  end

  // TRUNCATED MANTISSA
  assign mantissa = 18'(value >> exponent);
  assign word = {exponent, mantissa};

endmodule
