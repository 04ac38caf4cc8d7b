module lane_cosine (
  input  logic [7:0]  angle,
  output logic [15:0] magnitude,
  output logic        negative
);

  logic [6:0] index;

  // quadrant folding
  assign index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
  assign negative = angle[7] ^ angle[6];

  // round(32768 cos(2 pi index / 256))
  always_comb begin
    case (index)
      7'd0: magnitude = 16'd32768;
      7'd1: magnitude = 16'd32758;
      7'd2: magnitude = 16'd32729;
      7'd3: magnitude = 16'd32679;
      7'd4: magnitude = 16'd32610;
      7'd5: magnitude = 16'd32522;
      7'd6: magnitude = 16'd32413;
      7'd7: magnitude = 16'd32286;
      7'd8: magnitude = 16'd32138;
      7'd9: magnitude = 16'd31972;
      7'd10: magnitude = 16'd31786;
      7'd11: magnitude = 16'd31581;
      7'd12: magnitude = 16'd31357;
      7'd13: magnitude = 16'd31114;
      7'd14: magnitude = 16'd30853;
      7'd15: magnitude = 16'd30572;
      7'd16: magnitude = 16'd30274;
      7'd17: magnitude = 16'd29957;
      7'd18: magnitude = 16'd29622;
      7'd19: magnitude = 16'd29269;
      7'd20: magnitude = 16'd28899;
      7'd21: magnitude = 16'd28511;
      7'd22: magnitude = 16'd28106;
      7'd23: magnitude = 16'd27684;
      7'd24: magnitude = 16'd27246;
      7'd25: magnitude = 16'd26791;
      7'd26: magnitude = 16'd26320;
      7'd27: magnitude = 16'd25833;
      7'd28: magnitude = 16'd25330;
      7'd29: magnitude = 16'd24812;
      7'd30: magnitude = 16'd24279;
      7'd31: magnitude = 16'd23732;
      7'd32: magnitude = 16'd23170;
      7'd33: magnitude = 16'd22595;
      7'd34: magnitude = 16'd22006;
      7'd35: magnitude = 16'd21403;
      7'd36: magnitude = 16'd20788;
      7'd37: magnitude = 16'd20160;
      7'd38: magnitude = 16'd19520;
      7'd39: magnitude = 16'd18868;
      7'd40: magnitude = 16'd18205;
      7'd41: magnitude = 16'd17531;
      7'd42: magnitude = 16'd16846;
      7'd43: magnitude = 16'd16151;
      7'd44: magnitude = 16'd15447;
      7'd45: magnitude = 16'd14733;
      7'd46: magnitude = 16'd14010;
      7'd47: magnitude = 16'd13279;
      7'd48: magnitude = 16'd12540;
      7'd49: magnitude = 16'd11793;
      7'd50: magnitude = 16'd11039;
      7'd51: magnitude = 16'd10279;
      7'd52: magnitude = 16'd9512;
      7'd53: magnitude = 16'd8740;
      7'd54: magnitude = 16'd7962;
      7'd55: magnitude = 16'd7180;
      7'd56: magnitude = 16'd6393;
      7'd57: magnitude = 16'd5602;
      7'd58: magnitude = 16'd4808;
      7'd59: magnitude = 16'd4011;
      7'd60: magnitude = 16'd3212;
      7'd61: magnitude = 16'd2411;
      7'd62: magnitude = 16'd1608;
      7'd63: magnitude = 16'd804;
      7'd64: magnitude = 16'd0;
      default: magnitude = 16'd0;
    endcase
  end

endmodule
