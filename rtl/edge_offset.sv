// Maximum test and parabolic subpixel offset of one pixel, seven pipeline stages
module edge_offset (
    input  logic        clk,
    input  logic        allowed,
    input  logic [15:0] threshold,
    input  logic [15:0] minus,
    input  logic [15:0] centre,
    input  logic [15:0] plus,
    output logic        candidate,
    output logic [5:0]  magnitude,
    output logic        negative
);

  localparam int STEPS = 5;

  // Maximum test and parabola terms
  logic signed [16:0] rise_minus;
  logic signed [16:0] rise_plus;
  logic signed [16:0] plus_over_minus;
  logic signed [16:0] minus_over_plus;
  logic signed [17:0] curvature;
  logic               peak;

  assign rise_minus = 17'($signed(centre)) - 17'($signed(minus));
  assign rise_plus = 17'($signed(centre)) - 17'($signed(plus));
  assign plus_over_minus = 17'($signed(plus)) - 17'($signed(minus));
  assign minus_over_plus = 17'($signed(minus)) - 17'($signed(plus));
  assign curvature = (18'($signed(centre)) <<< 1) - 18'($signed(minus)) - 18'($signed(plus));
  assign peak = allowed & ($signed(centre) > $signed(threshold)) & (rise_minus > 0) & (rise_plus >= 0);

  // Stage 0 holds the terms, and stages 1 to 5 find one quotient bit each, most significant first.
  logic        stage_candidate [STEPS + 1];
  logic        stage_negative [STEPS + 1];
  logic [16:0] stage_remainder [STEPS + 1];
  logic [16:0] stage_divisor [STEPS + 1];

  always_ff @(posedge clk) begin
    stage_candidate[0] <= peak;
    stage_negative[0] <= plus_over_minus[16];
    stage_remainder[0] <= plus_over_minus[16] ? {1'b0, minus_over_plus[15:0]} : {1'b0, plus_over_minus[15:0]};
    stage_divisor[0] <= curvature[16:0];
  end

  for (genvar i = 1; i <= STEPS; i++) begin : g_step
    logic [18:0]  difference;
    logic         fits;
    logic [i-1:0] quotient;
    logic         exact;

    // Restoring step
    assign difference = {1'b0, stage_remainder[i-1], 1'b0} - {2'b0, stage_divisor[i-1]};
    assign fits = ~difference[18];

    always_ff @(posedge clk) begin
      stage_candidate[i] <= stage_candidate[i-1];
      stage_negative[i] <= stage_negative[i-1];
      stage_divisor[i] <= stage_divisor[i-1];
      stage_remainder[i] <= fits ? difference[16:0] : {stage_remainder[i-1][15:0], 1'b0};
    end

    if (i == 1) begin : g_first
      always_ff @(posedge clk) begin
        quotient <= fits;
        exact <= (stage_remainder[0] == stage_divisor[0]);
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        quotient <= {g_step[i-1].quotient, fits};
        exact <= g_step[i-1].exact;
      end
    end
  end

  // Rounding, half away from zero
  logic [18:0] half_test;
  logic        round_up;

  assign half_test = {1'b0, stage_remainder[STEPS], 1'b0} - {2'b0, stage_divisor[STEPS]};
  assign round_up = ~half_test[18];

  always_ff @(posedge clk) begin
    candidate <= stage_candidate[STEPS];
    negative <= stage_negative[STEPS];
    magnitude <= g_step[STEPS].exact ? 6'd32 : 6'(g_step[STEPS].quotient) + 6'(round_up);
  end

endmodule
