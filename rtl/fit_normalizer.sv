// Rounds a 45-bit integer times 2^exponent to the scalar unit's float (20-bit mantissa, 10-bit exponent)
module fit_normalizer (
    input  logic [44:0] value,
    // Only the low ten bits count, because the exponent wraps at ten bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] exponent,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] mantissa,
    output logic [9:0]  result_exponent
);

  logic [43:0] sign_change;
  logic [5:0]  shift;
  logic [20:0] shifted;
  logic [19:0] top;

  assign sign_change = value[44:1] ^ value[43:0];

  always_comb begin
    shift = 6'd44;
    for (int j = 0; j < 44; j++) begin
      if (sign_change[j]) begin
        shift = 6'(43 - j);
      end
    end
  end

  assign shifted = 21'((value << shift) >> 24);
  assign top = shifted[20:1];

  // Rounding up is skipped at the largest positive mantissa, which would otherwise overflow.
  always_comb begin
    if (value == '0) begin
      mantissa = '0;
      result_exponent = 10'h200;
    end else begin
      mantissa = (shifted[0] && top != 20'h7FFFF) ? top + 20'd1 : top;
      result_exponent = exponent[9:0] - 10'(shift) + 10'd25;
    end
  end

endmodule
