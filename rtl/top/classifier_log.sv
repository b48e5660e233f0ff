// Base-2 logarithm of a FLOAT24 value in 1/64 octave.
module classifier_log (
  input  logic [23:0] value,                   // [23:18] exponent, [17:0] mantissa
  output logic [12:0] log_value
);

  // LEADING ONE
  logic [4:0] leading;

  always_comb begin
    leading = '0;
    for (int b = 0; b < 18; b++) begin
      if (value[b]) begin
        leading = 5'(b);
      end
    end
  end

  // SIX BITS BELOW THE LEADING ONE
  logic [17:0] normalized;
  logic [5:0]  index;

  assign normalized = value[17:0] << (5'd17 - leading);
  assign index = normalized[16:11];

  // FRACTION TABLE
  // round(64 * log2(1 + index / 64))
  logic [5:0] fraction;

  always_comb begin
    case (index)
      6'd0: fraction = 6'd0;
      6'd1: fraction = 6'd1;
      6'd2: fraction = 6'd3;
      6'd3: fraction = 6'd4;
      6'd4: fraction = 6'd6;
      6'd5: fraction = 6'd7;
      6'd6: fraction = 6'd8;
      6'd7: fraction = 6'd10;
      6'd8: fraction = 6'd11;
      6'd9: fraction = 6'd12;
      6'd10: fraction = 6'd13;
      6'd11: fraction = 6'd15;
      6'd12: fraction = 6'd16;
      6'd13: fraction = 6'd17;
      6'd14: fraction = 6'd18;
      6'd15: fraction = 6'd19;
      6'd16: fraction = 6'd21;
      6'd17: fraction = 6'd22;
      6'd18: fraction = 6'd23;
      6'd19: fraction = 6'd24;
      6'd20: fraction = 6'd25;
      6'd21: fraction = 6'd26;
      6'd22: fraction = 6'd27;
      6'd23: fraction = 6'd28;
      6'd24: fraction = 6'd29;
      6'd25: fraction = 6'd30;
      6'd26: fraction = 6'd31;
      6'd27: fraction = 6'd32;
      6'd28: fraction = 6'd34;
      6'd29: fraction = 6'd35;
      6'd30: fraction = 6'd35;
      6'd31: fraction = 6'd36;
      6'd32: fraction = 6'd37;
      6'd33: fraction = 6'd38;
      6'd34: fraction = 6'd39;
      6'd35: fraction = 6'd40;
      6'd36: fraction = 6'd41;
      6'd37: fraction = 6'd42;
      6'd38: fraction = 6'd43;
      6'd39: fraction = 6'd44;
      6'd40: fraction = 6'd45;
      6'd41: fraction = 6'd46;
      6'd42: fraction = 6'd47;
      6'd43: fraction = 6'd47;
      6'd44: fraction = 6'd48;
      6'd45: fraction = 6'd49;
      6'd46: fraction = 6'd50;
      6'd47: fraction = 6'd51;
      6'd48: fraction = 6'd52;
      6'd49: fraction = 6'd52;
      6'd50: fraction = 6'd53;
      6'd51: fraction = 6'd54;
      6'd52: fraction = 6'd55;
      6'd53: fraction = 6'd56;
      6'd54: fraction = 6'd56;
      6'd55: fraction = 6'd57;
      6'd56: fraction = 6'd58;
      6'd57: fraction = 6'd59;
      6'd58: fraction = 6'd60;
      6'd59: fraction = 6'd60;
      6'd60: fraction = 6'd61;
      6'd61: fraction = 6'd62;
      6'd62: fraction = 6'd63;
      default: fraction = 6'd63;
    endcase
  end

  // OCTAVE AND FRACTION
  logic [6:0] octave;

  assign octave = 7'(leading) + 7'(value[23:18]);
  assign log_value = {octave, fraction};

endmodule
