// Seed of 1/mu for mu in [1, 2): s / 1024 at the middle of each of 32 intervals
module fit_reciprocal_seed (
    input  logic [4:0] index,
    output logic [9:0] s
);

  always_comb begin
    case (index)
      5'd0: s = 10'd1008;
      5'd1: s = 10'd978;
      5'd2: s = 10'd950;
      5'd3: s = 10'd923;
      5'd4: s = 10'd898;
      5'd5: s = 10'd874;
      5'd6: s = 10'd851;
      5'd7: s = 10'd830;
      5'd8: s = 10'd809;
      5'd9: s = 10'd790;
      5'd10: s = 10'd771;
      5'd11: s = 10'd753;
      5'd12: s = 10'd736;
      5'd13: s = 10'd720;
      5'd14: s = 10'd705;
      5'd15: s = 10'd690;
      5'd16: s = 10'd676;
      5'd17: s = 10'd662;
      5'd18: s = 10'd649;
      5'd19: s = 10'd636;
      5'd20: s = 10'd624;
      5'd21: s = 10'd612;
      5'd22: s = 10'd601;
      5'd23: s = 10'd590;
      5'd24: s = 10'd580;
      5'd25: s = 10'd570;
      5'd26: s = 10'd560;
      5'd27: s = 10'd551;
      5'd28: s = 10'd542;
      5'd29: s = 10'd533;
      5'd30: s = 10'd524;
      5'd31: s = 10'd516;
    endcase
  end

endmodule
