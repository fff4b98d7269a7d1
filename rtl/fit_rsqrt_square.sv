// Squares of the 1/sqrt seeds, so that the sweep needs no squarer behind its table
module fit_rsqrt_square (
    input  logic [5:0]  index,
    output logic [17:0] k0_square
);

  always_comb begin
    case (index)
      6'd0: k0_square = 18'd258064;
      6'd1: k0_square = 18'd250000;
      6'd2: k0_square = 18'd243049;
      6'd3: k0_square = 18'd236196;
      6'd4: k0_square = 18'd229441;
      6'd5: k0_square = 18'd223729;
      6'd6: k0_square = 18'd218089;
      6'd7: k0_square = 18'd212521;
      6'd8: k0_square = 18'd207025;
      6'd9: k0_square = 18'd202500;
      6'd10: k0_square = 18'd197136;
      6'd11: k0_square = 18'd192721;
      6'd12: k0_square = 18'd188356;
      6'd13: k0_square = 18'd184041;
      6'd14: k0_square = 18'd180625;
      6'd15: k0_square = 18'd176400;
      6'd16: k0_square = 18'd173056;
      6'd17: k0_square = 18'd169744;
      6'd18: k0_square = 18'd166464;
      6'd19: k0_square = 18'd163216;
      6'd20: k0_square = 18'd160000;
      6'd21: k0_square = 18'd156816;
      6'd22: k0_square = 18'd153664;
      6'd23: k0_square = 18'd151321;
      6'd24: k0_square = 18'd148225;
      6'd25: k0_square = 18'd145924;
      6'd26: k0_square = 18'd143641;
      6'd27: k0_square = 18'd140625;
      6'd28: k0_square = 18'd138384;
      6'd29: k0_square = 18'd136161;
      6'd30: k0_square = 18'd133956;
      6'd31: k0_square = 18'd131769;
      6'd32: k0_square = 18'd128881;
      6'd33: k0_square = 18'd125316;
      6'd34: k0_square = 18'd121801;
      6'd35: k0_square = 18'd118336;
      6'd36: k0_square = 18'd114921;
      6'd37: k0_square = 18'd111556;
      6'd38: k0_square = 18'd108900;
      6'd39: k0_square = 18'd106276;
      6'd40: k0_square = 18'd103684;
      6'd41: k0_square = 18'd101124;
      6'd42: k0_square = 18'd98596;
      6'd43: k0_square = 18'd96721;
      6'd44: k0_square = 18'd94249;
      6'd45: k0_square = 18'd92416;
      6'd46: k0_square = 18'd90000;
      6'd47: k0_square = 18'd88209;
      6'd48: k0_square = 18'd86436;
      6'd49: k0_square = 18'd84681;
      6'd50: k0_square = 18'd82944;
      6'd51: k0_square = 18'd81225;
      6'd52: k0_square = 18'd80089;
      6'd53: k0_square = 18'd78400;
      6'd54: k0_square = 18'd76729;
      6'd55: k0_square = 18'd75625;
      6'd56: k0_square = 18'd73984;
      6'd57: k0_square = 18'd72900;
      6'd58: k0_square = 18'd71824;
      6'd59: k0_square = 18'd70756;
      6'd60: k0_square = 18'd69169;
      6'd61: k0_square = 18'd68121;
      6'd62: k0_square = 18'd67081;
      6'd63: k0_square = 18'd66049;
    endcase
  end

endmodule
