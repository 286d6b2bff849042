// ============================================================================
// twiddle_rom.sv : quarter-wave twiddle table with sign folding
// ============================================================================

module twiddle_rom (
  input  logic        clk,
  input  logic [7:0]  angle,
  input  logic        inverse,
  output logic [15:0] twiddle_real,
  output logic [15:0] twiddle_imag
);

  // ==========================================================================
  // Quarter-wave table
  // ==========================================================================

  function automatic logic [14:0] quarter_wave(input logic [7:0] index);
    case (index)
      8'd0:   quarter_wave = 15'd0;
      8'd1:   quarter_wave = 15'd201;
      8'd2:   quarter_wave = 15'd402;
      8'd3:   quarter_wave = 15'd603;
      8'd4:   quarter_wave = 15'd804;
      8'd5:   quarter_wave = 15'd1005;
      8'd6:   quarter_wave = 15'd1205;
      8'd7:   quarter_wave = 15'd1406;
      8'd8:   quarter_wave = 15'd1606;
      8'd9:   quarter_wave = 15'd1806;
      8'd10:  quarter_wave = 15'd2006;
      8'd11:  quarter_wave = 15'd2205;
      8'd12:  quarter_wave = 15'd2404;
      8'd13:  quarter_wave = 15'd2603;
      8'd14:  quarter_wave = 15'd2801;
      8'd15:  quarter_wave = 15'd2999;
      8'd16:  quarter_wave = 15'd3196;
      8'd17:  quarter_wave = 15'd3393;
      8'd18:  quarter_wave = 15'd3590;
      8'd19:  quarter_wave = 15'd3786;
      8'd20:  quarter_wave = 15'd3981;
      8'd21:  quarter_wave = 15'd4176;
      8'd22:  quarter_wave = 15'd4370;
      8'd23:  quarter_wave = 15'd4563;
      8'd24:  quarter_wave = 15'd4756;
      8'd25:  quarter_wave = 15'd4948;
      8'd26:  quarter_wave = 15'd5139;
      8'd27:  quarter_wave = 15'd5330;
      8'd28:  quarter_wave = 15'd5520;
      8'd29:  quarter_wave = 15'd5708;
      8'd30:  quarter_wave = 15'd5897;
      8'd31:  quarter_wave = 15'd6084;
      8'd32:  quarter_wave = 15'd6270;
      8'd33:  quarter_wave = 15'd6455;
      8'd34:  quarter_wave = 15'd6639;
      8'd35:  quarter_wave = 15'd6823;
      8'd36:  quarter_wave = 15'd7005;
      8'd37:  quarter_wave = 15'd7186;
      8'd38:  quarter_wave = 15'd7366;
      8'd39:  quarter_wave = 15'd7545;
      8'd40:  quarter_wave = 15'd7723;
      8'd41:  quarter_wave = 15'd7900;
      8'd42:  quarter_wave = 15'd8076;
      8'd43:  quarter_wave = 15'd8250;
      8'd44:  quarter_wave = 15'd8423;
      8'd45:  quarter_wave = 15'd8595;
      8'd46:  quarter_wave = 15'd8765;
      8'd47:  quarter_wave = 15'd8935;
      8'd48:  quarter_wave = 15'd9102;
      8'd49:  quarter_wave = 15'd9269;
      8'd50:  quarter_wave = 15'd9434;
      8'd51:  quarter_wave = 15'd9598;
      8'd52:  quarter_wave = 15'd9760;
      8'd53:  quarter_wave = 15'd9921;
      8'd54:  quarter_wave = 15'd10080;
      8'd55:  quarter_wave = 15'd10238;
      8'd56:  quarter_wave = 15'd10394;
      8'd57:  quarter_wave = 15'd10549;
      8'd58:  quarter_wave = 15'd10702;
      8'd59:  quarter_wave = 15'd10853;
      8'd60:  quarter_wave = 15'd11003;
      8'd61:  quarter_wave = 15'd11151;
      8'd62:  quarter_wave = 15'd11297;
      8'd63:  quarter_wave = 15'd11442;
      8'd64:  quarter_wave = 15'd11585;
      8'd65:  quarter_wave = 15'd11727;
      8'd66:  quarter_wave = 15'd11866;
      8'd67:  quarter_wave = 15'd12004;
      8'd68:  quarter_wave = 15'd12140;
      8'd69:  quarter_wave = 15'd12274;
      8'd70:  quarter_wave = 15'd12406;
      8'd71:  quarter_wave = 15'd12537;
      8'd72:  quarter_wave = 15'd12665;
      8'd73:  quarter_wave = 15'd12792;
      8'd74:  quarter_wave = 15'd12916;
      8'd75:  quarter_wave = 15'd13039;
      8'd76:  quarter_wave = 15'd13160;
      8'd77:  quarter_wave = 15'd13279;
      8'd78:  quarter_wave = 15'd13395;
      8'd79:  quarter_wave = 15'd13510;
      8'd80:  quarter_wave = 15'd13623;
      8'd81:  quarter_wave = 15'd13733;
      8'd82:  quarter_wave = 15'd13842;
      8'd83:  quarter_wave = 15'd13949;
      8'd84:  quarter_wave = 15'd14053;
      8'd85:  quarter_wave = 15'd14155;
      8'd86:  quarter_wave = 15'd14256;
      8'd87:  quarter_wave = 15'd14354;
      8'd88:  quarter_wave = 15'd14449;
      8'd89:  quarter_wave = 15'd14543;
      8'd90:  quarter_wave = 15'd14635;
      8'd91:  quarter_wave = 15'd14724;
      8'd92:  quarter_wave = 15'd14811;
      8'd93:  quarter_wave = 15'd14896;
      8'd94:  quarter_wave = 15'd14978;
      8'd95:  quarter_wave = 15'd15059;
      8'd96:  quarter_wave = 15'd15137;
      8'd97:  quarter_wave = 15'd15213;
      8'd98:  quarter_wave = 15'd15286;
      8'd99:  quarter_wave = 15'd15357;
      8'd100: quarter_wave = 15'd15426;
      8'd101: quarter_wave = 15'd15493;
      8'd102: quarter_wave = 15'd15557;
      8'd103: quarter_wave = 15'd15619;
      8'd104: quarter_wave = 15'd15679;
      8'd105: quarter_wave = 15'd15736;
      8'd106: quarter_wave = 15'd15791;
      8'd107: quarter_wave = 15'd15843;
      8'd108: quarter_wave = 15'd15893;
      8'd109: quarter_wave = 15'd15941;
      8'd110: quarter_wave = 15'd15986;
      8'd111: quarter_wave = 15'd16029;
      8'd112: quarter_wave = 15'd16069;
      8'd113: quarter_wave = 15'd16107;
      8'd114: quarter_wave = 15'd16143;
      8'd115: quarter_wave = 15'd16176;
      8'd116: quarter_wave = 15'd16207;
      8'd117: quarter_wave = 15'd16235;
      8'd118: quarter_wave = 15'd16261;
      8'd119: quarter_wave = 15'd16284;
      8'd120: quarter_wave = 15'd16305;
      8'd121: quarter_wave = 15'd16324;
      8'd122: quarter_wave = 15'd16340;
      8'd123: quarter_wave = 15'd16353;
      8'd124: quarter_wave = 15'd16364;
      8'd125: quarter_wave = 15'd16373;
      8'd126: quarter_wave = 15'd16379;
      8'd127: quarter_wave = 15'd16383;
      8'd128: quarter_wave = 15'd16384;
      default: quarter_wave = 15'd0;
    endcase
  endfunction

  // ==========================================================================
  // Fold to the first quadrant
  // ==========================================================================

  // The angle covers the upper half circle only (0 to 255 of 512), where the
  // sine magnitude is never negative and the cosine changes sign at 128.
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic       cosine_negative;
  logic       sine_negative;

  always_ff @(posedge clk) begin
    sine_index      <= angle[7] ? 8'd0 - angle : angle;
    cosine_index    <= angle[7] ? {1'b0, angle[6:0]} : 8'd128 - angle;
    cosine_negative <= angle[7];
    sine_negative   <= ~inverse;
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        cosine_negative_q;
  logic        sine_negative_q;

  always_ff @(posedge clk) begin
    sine_magnitude    <= quarter_wave(sine_index);
    cosine_magnitude  <= quarter_wave(cosine_index);
    cosine_negative_q <= cosine_negative;
    sine_negative_q   <= sine_negative;
  end

  // ==========================================================================
  // Signs
  // ==========================================================================

  // W^m = C(m) - j S(m) forward, W^-m = C(m) + j S(m) inverse
  always_ff @(posedge clk) begin
    twiddle_real <= cosine_negative_q ? 16'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    twiddle_imag <= sine_negative_q ? 16'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  end

endmodule
