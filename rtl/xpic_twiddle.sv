// Transform twiddle table

module xpic_twiddle #(
  parameter bit INVERSE = 1'b0
) (
  input  logic [5:0]         index,
  output logic signed [15:0] twiddle_real,
  output logic signed [15:0] twiddle_imag
);

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  // Look up cos and sin
  always_comb begin
    case (index)
      6'd0: begin
        cosine = 16'sd32767;
        sine = 16'sd0;
      end
      6'd1: begin
        cosine = 16'sd32728;
        sine = 16'sd1608;
      end
      6'd2: begin
        cosine = 16'sd32609;
        sine = 16'sd3212;
      end
      6'd3: begin
        cosine = 16'sd32412;
        sine = 16'sd4808;
      end
      6'd4: begin
        cosine = 16'sd32137;
        sine = 16'sd6393;
      end
      6'd5: begin
        cosine = 16'sd31785;
        sine = 16'sd7962;
      end
      6'd6: begin
        cosine = 16'sd31356;
        sine = 16'sd9512;
      end
      6'd7: begin
        cosine = 16'sd30852;
        sine = 16'sd11039;
      end
      6'd8: begin
        cosine = 16'sd30273;
        sine = 16'sd12539;
      end
      6'd9: begin
        cosine = 16'sd29621;
        sine = 16'sd14010;
      end
      6'd10: begin
        cosine = 16'sd28898;
        sine = 16'sd15446;
      end
      6'd11: begin
        cosine = 16'sd28105;
        sine = 16'sd16846;
      end
      6'd12: begin
        cosine = 16'sd27245;
        sine = 16'sd18204;
      end
      6'd13: begin
        cosine = 16'sd26319;
        sine = 16'sd19519;
      end
      6'd14: begin
        cosine = 16'sd25329;
        sine = 16'sd20787;
      end
      6'd15: begin
        cosine = 16'sd24279;
        sine = 16'sd22005;
      end
      6'd16: begin
        cosine = 16'sd23170;
        sine = 16'sd23170;
      end
      6'd17: begin
        cosine = 16'sd22005;
        sine = 16'sd24279;
      end
      6'd18: begin
        cosine = 16'sd20787;
        sine = 16'sd25329;
      end
      6'd19: begin
        cosine = 16'sd19519;
        sine = 16'sd26319;
      end
      6'd20: begin
        cosine = 16'sd18204;
        sine = 16'sd27245;
      end
      6'd21: begin
        cosine = 16'sd16846;
        sine = 16'sd28105;
      end
      6'd22: begin
        cosine = 16'sd15446;
        sine = 16'sd28898;
      end
      6'd23: begin
        cosine = 16'sd14010;
        sine = 16'sd29621;
      end
      6'd24: begin
        cosine = 16'sd12539;
        sine = 16'sd30273;
      end
      6'd25: begin
        cosine = 16'sd11039;
        sine = 16'sd30852;
      end
      6'd26: begin
        cosine = 16'sd9512;
        sine = 16'sd31356;
      end
      6'd27: begin
        cosine = 16'sd7962;
        sine = 16'sd31785;
      end
      6'd28: begin
        cosine = 16'sd6393;
        sine = 16'sd32137;
      end
      6'd29: begin
        cosine = 16'sd4808;
        sine = 16'sd32412;
      end
      6'd30: begin
        cosine = 16'sd3212;
        sine = 16'sd32609;
      end
      6'd31: begin
        cosine = 16'sd1608;
        sine = 16'sd32728;
      end
      6'd32: begin
        cosine = 16'sd0;
        sine = 16'sd32767;
      end
      6'd33: begin
        cosine = -16'sd1608;
        sine = 16'sd32728;
      end
      6'd34: begin
        cosine = -16'sd3212;
        sine = 16'sd32609;
      end
      6'd35: begin
        cosine = -16'sd4808;
        sine = 16'sd32412;
      end
      6'd36: begin
        cosine = -16'sd6393;
        sine = 16'sd32137;
      end
      6'd37: begin
        cosine = -16'sd7962;
        sine = 16'sd31785;
      end
      6'd38: begin
        cosine = -16'sd9512;
        sine = 16'sd31356;
      end
      6'd39: begin
        cosine = -16'sd11039;
        sine = 16'sd30852;
      end
      6'd40: begin
        cosine = -16'sd12539;
        sine = 16'sd30273;
      end
      6'd41: begin
        cosine = -16'sd14010;
        sine = 16'sd29621;
      end
      6'd42: begin
        cosine = -16'sd15446;
        sine = 16'sd28898;
      end
      6'd43: begin
        cosine = -16'sd16846;
        sine = 16'sd28105;
      end
      6'd44: begin
        cosine = -16'sd18204;
        sine = 16'sd27245;
      end
      6'd45: begin
        cosine = -16'sd19519;
        sine = 16'sd26319;
      end
      6'd46: begin
        cosine = -16'sd20787;
        sine = 16'sd25329;
      end
      6'd47: begin
        cosine = -16'sd22005;
        sine = 16'sd24279;
      end
      6'd48: begin
        cosine = -16'sd23170;
        sine = 16'sd23170;
      end
      6'd49: begin
        cosine = -16'sd24279;
        sine = 16'sd22005;
      end
      6'd50: begin
        cosine = -16'sd25329;
        sine = 16'sd20787;
      end
      6'd51: begin
        cosine = -16'sd26319;
        sine = 16'sd19519;
      end
      6'd52: begin
        cosine = -16'sd27245;
        sine = 16'sd18204;
      end
      6'd53: begin
        cosine = -16'sd28105;
        sine = 16'sd16846;
      end
      6'd54: begin
        cosine = -16'sd28898;
        sine = 16'sd15446;
      end
      6'd55: begin
        cosine = -16'sd29621;
        sine = 16'sd14010;
      end
      6'd56: begin
        cosine = -16'sd30273;
        sine = 16'sd12539;
      end
      6'd57: begin
        cosine = -16'sd30852;
        sine = 16'sd11039;
      end
      6'd58: begin
        cosine = -16'sd31356;
        sine = 16'sd9512;
      end
      6'd59: begin
        cosine = -16'sd31785;
        sine = 16'sd7962;
      end
      6'd60: begin
        cosine = -16'sd32137;
        sine = 16'sd6393;
      end
      6'd61: begin
        cosine = -16'sd32412;
        sine = 16'sd4808;
      end
      6'd62: begin
        cosine = -16'sd32609;
        sine = 16'sd3212;
      end
      6'd63: begin
        cosine = -16'sd32728;
        sine = 16'sd1608;
      end
    endcase
  end

  // Conjugate for the inverse transform
  assign twiddle_real = cosine;
  assign twiddle_imag = INVERSE ? sine : -sine;

endmodule
