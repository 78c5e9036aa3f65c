// Forward twiddle factors in Q2.14 for the stream position at one twiddle stage.
module fdc_fft_twiddle #(
  parameter integer SPAN = 32
) (
  input  wire [6:0]         position,
  output reg  signed [15:0] twiddle_real,
  output reg  signed [15:0] twiddle_imag
);

  // SPAN is 32, 8 or 2, and exponent 0 is the default entry
  generate
    if (SPAN == 32) begin : gen_span32
      always @* begin
        case (position)
          7'd33:   begin twiddle_real = 16'sd16305; twiddle_imag = -16'sd1606; end
          7'd34:   begin twiddle_real = 16'sd16069; twiddle_imag = -16'sd3196; end
          7'd35:   begin twiddle_real = 16'sd15679; twiddle_imag = -16'sd4756; end
          7'd36:   begin twiddle_real = 16'sd15137; twiddle_imag = -16'sd6270; end
          7'd37:   begin twiddle_real = 16'sd14449; twiddle_imag = -16'sd7723; end
          7'd38:   begin twiddle_real = 16'sd13623; twiddle_imag = -16'sd9102; end
          7'd39:   begin twiddle_real = 16'sd12665; twiddle_imag = -16'sd10394; end
          7'd40:   begin twiddle_real = 16'sd11585; twiddle_imag = -16'sd11585; end
          7'd41:   begin twiddle_real = 16'sd10394; twiddle_imag = -16'sd12665; end
          7'd42:   begin twiddle_real = 16'sd9102; twiddle_imag = -16'sd13623; end
          7'd43:   begin twiddle_real = 16'sd7723; twiddle_imag = -16'sd14449; end
          7'd44:   begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          7'd45:   begin twiddle_real = 16'sd4756; twiddle_imag = -16'sd15679; end
          7'd46:   begin twiddle_real = 16'sd3196; twiddle_imag = -16'sd16069; end
          7'd47:   begin twiddle_real = 16'sd1606; twiddle_imag = -16'sd16305; end
          7'd48:   begin twiddle_real = 16'sd0; twiddle_imag = -16'sd16384; end
          7'd49:   begin twiddle_real = -16'sd1606; twiddle_imag = -16'sd16305; end
          7'd50:   begin twiddle_real = -16'sd3196; twiddle_imag = -16'sd16069; end
          7'd51:   begin twiddle_real = -16'sd4756; twiddle_imag = -16'sd15679; end
          7'd52:   begin twiddle_real = -16'sd6270; twiddle_imag = -16'sd15137; end
          7'd53:   begin twiddle_real = -16'sd7723; twiddle_imag = -16'sd14449; end
          7'd54:   begin twiddle_real = -16'sd9102; twiddle_imag = -16'sd13623; end
          7'd55:   begin twiddle_real = -16'sd10394; twiddle_imag = -16'sd12665; end
          7'd56:   begin twiddle_real = -16'sd11585; twiddle_imag = -16'sd11585; end
          7'd57:   begin twiddle_real = -16'sd12665; twiddle_imag = -16'sd10394; end
          7'd58:   begin twiddle_real = -16'sd13623; twiddle_imag = -16'sd9102; end
          7'd59:   begin twiddle_real = -16'sd14449; twiddle_imag = -16'sd7723; end
          7'd60:   begin twiddle_real = -16'sd15137; twiddle_imag = -16'sd6270; end
          7'd61:   begin twiddle_real = -16'sd15679; twiddle_imag = -16'sd4756; end
          7'd62:   begin twiddle_real = -16'sd16069; twiddle_imag = -16'sd3196; end
          7'd63:   begin twiddle_real = -16'sd16305; twiddle_imag = -16'sd1606; end
          7'd65:   begin twiddle_real = 16'sd16364; twiddle_imag = -16'sd804; end
          7'd66:   begin twiddle_real = 16'sd16305; twiddle_imag = -16'sd1606; end
          7'd67:   begin twiddle_real = 16'sd16207; twiddle_imag = -16'sd2404; end
          7'd68:   begin twiddle_real = 16'sd16069; twiddle_imag = -16'sd3196; end
          7'd69:   begin twiddle_real = 16'sd15893; twiddle_imag = -16'sd3981; end
          7'd70:   begin twiddle_real = 16'sd15679; twiddle_imag = -16'sd4756; end
          7'd71:   begin twiddle_real = 16'sd15426; twiddle_imag = -16'sd5520; end
          7'd72:   begin twiddle_real = 16'sd15137; twiddle_imag = -16'sd6270; end
          7'd73:   begin twiddle_real = 16'sd14811; twiddle_imag = -16'sd7005; end
          7'd74:   begin twiddle_real = 16'sd14449; twiddle_imag = -16'sd7723; end
          7'd75:   begin twiddle_real = 16'sd14053; twiddle_imag = -16'sd8423; end
          7'd76:   begin twiddle_real = 16'sd13623; twiddle_imag = -16'sd9102; end
          7'd77:   begin twiddle_real = 16'sd13160; twiddle_imag = -16'sd9760; end
          7'd78:   begin twiddle_real = 16'sd12665; twiddle_imag = -16'sd10394; end
          7'd79:   begin twiddle_real = 16'sd12140; twiddle_imag = -16'sd11003; end
          7'd80:   begin twiddle_real = 16'sd11585; twiddle_imag = -16'sd11585; end
          7'd81:   begin twiddle_real = 16'sd11003; twiddle_imag = -16'sd12140; end
          7'd82:   begin twiddle_real = 16'sd10394; twiddle_imag = -16'sd12665; end
          7'd83:   begin twiddle_real = 16'sd9760; twiddle_imag = -16'sd13160; end
          7'd84:   begin twiddle_real = 16'sd9102; twiddle_imag = -16'sd13623; end
          7'd85:   begin twiddle_real = 16'sd8423; twiddle_imag = -16'sd14053; end
          7'd86:   begin twiddle_real = 16'sd7723; twiddle_imag = -16'sd14449; end
          7'd87:   begin twiddle_real = 16'sd7005; twiddle_imag = -16'sd14811; end
          7'd88:   begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          7'd89:   begin twiddle_real = 16'sd5520; twiddle_imag = -16'sd15426; end
          7'd90:   begin twiddle_real = 16'sd4756; twiddle_imag = -16'sd15679; end
          7'd91:   begin twiddle_real = 16'sd3981; twiddle_imag = -16'sd15893; end
          7'd92:   begin twiddle_real = 16'sd3196; twiddle_imag = -16'sd16069; end
          7'd93:   begin twiddle_real = 16'sd2404; twiddle_imag = -16'sd16207; end
          7'd94:   begin twiddle_real = 16'sd1606; twiddle_imag = -16'sd16305; end
          7'd95:   begin twiddle_real = 16'sd804; twiddle_imag = -16'sd16364; end
          7'd97:   begin twiddle_real = 16'sd16207; twiddle_imag = -16'sd2404; end
          7'd98:   begin twiddle_real = 16'sd15679; twiddle_imag = -16'sd4756; end
          7'd99:   begin twiddle_real = 16'sd14811; twiddle_imag = -16'sd7005; end
          7'd100:  begin twiddle_real = 16'sd13623; twiddle_imag = -16'sd9102; end
          7'd101:  begin twiddle_real = 16'sd12140; twiddle_imag = -16'sd11003; end
          7'd102:  begin twiddle_real = 16'sd10394; twiddle_imag = -16'sd12665; end
          7'd103:  begin twiddle_real = 16'sd8423; twiddle_imag = -16'sd14053; end
          7'd104:  begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          7'd105:  begin twiddle_real = 16'sd3981; twiddle_imag = -16'sd15893; end
          7'd106:  begin twiddle_real = 16'sd1606; twiddle_imag = -16'sd16305; end
          7'd107:  begin twiddle_real = -16'sd804; twiddle_imag = -16'sd16364; end
          7'd108:  begin twiddle_real = -16'sd3196; twiddle_imag = -16'sd16069; end
          7'd109:  begin twiddle_real = -16'sd5520; twiddle_imag = -16'sd15426; end
          7'd110:  begin twiddle_real = -16'sd7723; twiddle_imag = -16'sd14449; end
          7'd111:  begin twiddle_real = -16'sd9760; twiddle_imag = -16'sd13160; end
          7'd112:  begin twiddle_real = -16'sd11585; twiddle_imag = -16'sd11585; end
          7'd113:  begin twiddle_real = -16'sd13160; twiddle_imag = -16'sd9760; end
          7'd114:  begin twiddle_real = -16'sd14449; twiddle_imag = -16'sd7723; end
          7'd115:  begin twiddle_real = -16'sd15426; twiddle_imag = -16'sd5520; end
          7'd116:  begin twiddle_real = -16'sd16069; twiddle_imag = -16'sd3196; end
          7'd117:  begin twiddle_real = -16'sd16364; twiddle_imag = -16'sd804; end
          7'd118:  begin twiddle_real = -16'sd16305; twiddle_imag = 16'sd1606; end
          7'd119:  begin twiddle_real = -16'sd15893; twiddle_imag = 16'sd3981; end
          7'd120:  begin twiddle_real = -16'sd15137; twiddle_imag = 16'sd6270; end
          7'd121:  begin twiddle_real = -16'sd14053; twiddle_imag = 16'sd8423; end
          7'd122:  begin twiddle_real = -16'sd12665; twiddle_imag = 16'sd10394; end
          7'd123:  begin twiddle_real = -16'sd11003; twiddle_imag = 16'sd12140; end
          7'd124:  begin twiddle_real = -16'sd9102; twiddle_imag = 16'sd13623; end
          7'd125:  begin twiddle_real = -16'sd7005; twiddle_imag = 16'sd14811; end
          7'd126:  begin twiddle_real = -16'sd4756; twiddle_imag = 16'sd15679; end
          7'd127:  begin twiddle_real = -16'sd2404; twiddle_imag = 16'sd16207; end
          default: begin twiddle_real = 16'sd16384; twiddle_imag = 16'sd0; end
        endcase
      end
    end else if (SPAN == 8) begin : gen_span8
      always @* begin
        case (position[4:0])
          5'd9:    begin twiddle_real = 16'sd15137; twiddle_imag = -16'sd6270; end
          5'd10:   begin twiddle_real = 16'sd11585; twiddle_imag = -16'sd11585; end
          5'd11:   begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          5'd12:   begin twiddle_real = 16'sd0; twiddle_imag = -16'sd16384; end
          5'd13:   begin twiddle_real = -16'sd6270; twiddle_imag = -16'sd15137; end
          5'd14:   begin twiddle_real = -16'sd11585; twiddle_imag = -16'sd11585; end
          5'd15:   begin twiddle_real = -16'sd15137; twiddle_imag = -16'sd6270; end
          5'd17:   begin twiddle_real = 16'sd16069; twiddle_imag = -16'sd3196; end
          5'd18:   begin twiddle_real = 16'sd15137; twiddle_imag = -16'sd6270; end
          5'd19:   begin twiddle_real = 16'sd13623; twiddle_imag = -16'sd9102; end
          5'd20:   begin twiddle_real = 16'sd11585; twiddle_imag = -16'sd11585; end
          5'd21:   begin twiddle_real = 16'sd9102; twiddle_imag = -16'sd13623; end
          5'd22:   begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          5'd23:   begin twiddle_real = 16'sd3196; twiddle_imag = -16'sd16069; end
          5'd25:   begin twiddle_real = 16'sd13623; twiddle_imag = -16'sd9102; end
          5'd26:   begin twiddle_real = 16'sd6270; twiddle_imag = -16'sd15137; end
          5'd27:   begin twiddle_real = -16'sd3196; twiddle_imag = -16'sd16069; end
          5'd28:   begin twiddle_real = -16'sd11585; twiddle_imag = -16'sd11585; end
          5'd29:   begin twiddle_real = -16'sd16069; twiddle_imag = -16'sd3196; end
          5'd30:   begin twiddle_real = -16'sd15137; twiddle_imag = 16'sd6270; end
          5'd31:   begin twiddle_real = -16'sd9102; twiddle_imag = 16'sd13623; end
          default: begin twiddle_real = 16'sd16384; twiddle_imag = 16'sd0; end
        endcase
      end
    end else begin : gen_span2
      always @* begin
        case (position[2:0])
          3'd3:    begin twiddle_real = 16'sd0; twiddle_imag = -16'sd16384; end
          3'd5:    begin twiddle_real = 16'sd11585; twiddle_imag = -16'sd11585; end
          3'd7:    begin twiddle_real = -16'sd11585; twiddle_imag = -16'sd11585; end
          default: begin twiddle_real = 16'sd16384; twiddle_imag = 16'sd0; end
        endcase
      end
    end
  endgenerate

endmodule
