// Centroid divider of the star unit
//
// We divide both first moments of a star by its flux to 1/64 pixel, with halves rounded away from
// zero. Three stages take two restoring steps each on the moment magnitudes, and the rounding
// compare follows the last stage. The flux is the divisor of both axes, so the stages carry it and
// the side data once, with one remainder per axis, and a new star can enter every cycle.
module star_divider #(
    parameter int MARK_BITS = 3,
    parameter int SIDE_BITS = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [MARK_BITS-1:0] in_marks,
    input  logic [15:0]          in_flux,
    input  logic [14:0]          in_moment_x,
    input  logic [14:0]          in_moment_y,
    input  logic [SIDE_BITS-1:0] in_side,
    output logic                 out_valid,
    output logic [MARK_BITS-1:0] out_marks,
    output logic [15:0]          out_flux,
    output logic [6:0]           out_offset_x,
    output logic                 out_negative_x,
    output logic [6:0]           out_offset_y,
    output logic                 out_negative_y,
    output logic [SIDE_BITS-1:0] out_side
);

  // Restoring step: quotient bit, then the new remainder. The doubled remainder can pass 16 bits, and
  // then the divisor always goes into it and the low 16 bits of the difference are exact.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] difference;
    difference = {1'b0, remainder[14:0], 1'b0} - {1'b0, divisor};
    if (remainder[15] | ~difference[16]) begin
      return {1'b1, difference[15:0]};
    end
    return {1'b0, remainder[14:0], 1'b0};
  endfunction

  // Magnitudes and the first two steps
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic [16:0] step1_x;
  logic [16:0] step1_y;
  logic [16:0] step2_x;
  logic [16:0] step2_y;

  assign magnitude_x = in_moment_x[14] ? -in_moment_x : in_moment_x;
  assign magnitude_y = in_moment_y[14] ? -in_moment_y : in_moment_y;
  assign step1_x = divide_step({1'b0, magnitude_x}, in_flux);
  assign step1_y = divide_step({1'b0, magnitude_y}, in_flux);
  assign step2_x = divide_step(step1_x[15:0], in_flux);
  assign step2_y = divide_step(step1_y[15:0], in_flux);

  logic                 stage1_clk;
  logic                 stage1_valid;
  logic [MARK_BITS-1:0] stage1_marks;
  logic [15:0]          stage1_flux;
  logic [15:0]          stage1_remainder_x;
  logic [15:0]          stage1_remainder_y;
  logic [1:0]           stage1_quotient_x;
  logic [1:0]           stage1_quotient_y;
  logic                 stage1_negative_x;
  logic                 stage1_negative_y;
  logic [SIDE_BITS-1:0] stage1_side;

  clock_gate u_stage1_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_flux <= in_flux;
    stage1_remainder_x <= step2_x[15:0];
    stage1_remainder_y <= step2_y[15:0];
    stage1_quotient_x <= {step1_x[16], step2_x[16]};
    stage1_quotient_y <= {step1_y[16], step2_y[16]};
    stage1_negative_x <= in_moment_x[14];
    stage1_negative_y <= in_moment_y[14];
    stage1_side <= in_side;
  end

  // Steps three and four
  logic [16:0] step3_x;
  logic [16:0] step3_y;
  logic [16:0] step4_x;
  logic [16:0] step4_y;

  assign step3_x = divide_step(stage1_remainder_x, stage1_flux);
  assign step3_y = divide_step(stage1_remainder_y, stage1_flux);
  assign step4_x = divide_step(step3_x[15:0], stage1_flux);
  assign step4_y = divide_step(step3_y[15:0], stage1_flux);

  logic                 stage2_clk;
  logic                 stage2_valid;
  logic [MARK_BITS-1:0] stage2_marks;
  logic [15:0]          stage2_flux;
  logic [15:0]          stage2_remainder_x;
  logic [15:0]          stage2_remainder_y;
  logic [3:0]           stage2_quotient_x;
  logic [3:0]           stage2_quotient_y;
  logic                 stage2_negative_x;
  logic                 stage2_negative_y;
  logic [SIDE_BITS-1:0] stage2_side;

  clock_gate u_stage2_gate (
      .clk(clk),
      .enable(stage1_valid),
      .test_enable(scan_en),
      .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_flux <= stage1_flux;
    stage2_remainder_x <= step4_x[15:0];
    stage2_remainder_y <= step4_y[15:0];
    stage2_quotient_x <= {stage1_quotient_x, step3_x[16], step4_x[16]};
    stage2_quotient_y <= {stage1_quotient_y, step3_y[16], step4_y[16]};
    stage2_negative_x <= stage1_negative_x;
    stage2_negative_y <= stage1_negative_y;
    stage2_side <= stage1_side;
  end

  // Steps five and six
  logic [16:0] step5_x;
  logic [16:0] step5_y;
  logic [16:0] step6_x;
  logic [16:0] step6_y;

  assign step5_x = divide_step(stage2_remainder_x, stage2_flux);
  assign step5_y = divide_step(stage2_remainder_y, stage2_flux);
  assign step6_x = divide_step(step5_x[15:0], stage2_flux);
  assign step6_y = divide_step(step5_y[15:0], stage2_flux);

  logic                 stage3_clk;
  logic                 stage3_valid;
  logic [MARK_BITS-1:0] stage3_marks;
  logic [15:0]          stage3_flux;
  logic [15:0]          stage3_remainder_x;
  logic [15:0]          stage3_remainder_y;
  logic [5:0]           stage3_quotient_x;
  logic [5:0]           stage3_quotient_y;
  logic                 stage3_negative_x;
  logic                 stage3_negative_y;
  logic [SIDE_BITS-1:0] stage3_side;

  clock_gate u_stage3_gate (
      .clk(clk),
      .enable(stage2_valid),
      .test_enable(scan_en),
      .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_flux <= stage2_flux;
    stage3_remainder_x <= step6_x[15:0];
    stage3_remainder_y <= step6_y[15:0];
    stage3_quotient_x <= {stage2_quotient_x, step5_x[16], step6_x[16]};
    stage3_quotient_y <= {stage2_quotient_y, step5_y[16], step6_y[16]};
    stage3_negative_x <= stage2_negative_x;
    stage3_negative_y <= stage2_negative_y;
    stage3_side <= stage2_side;
  end

  // Valid and frame marks run ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1_marks <= '0;
      stage2_marks <= '0;
      stage3_marks <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1_marks <= in_marks;
      stage2_marks <= stage1_marks;
      stage3_marks <= stage2_marks;
    end
  end

  // Rounding
  logic round_x;
  logic round_y;

  assign round_x = {stage3_remainder_x, 1'b0} >= {1'b0, stage3_flux};
  assign round_y = {stage3_remainder_y, 1'b0} >= {1'b0, stage3_flux};

  assign out_valid = stage3_valid;
  assign out_marks = stage3_marks;
  assign out_flux = stage3_flux;
  assign out_offset_x = {1'b0, stage3_quotient_x} + {6'd0, round_x};
  assign out_offset_y = {1'b0, stage3_quotient_y} + {6'd0, round_y};
  assign out_negative_x = stage3_negative_x;
  assign out_negative_y = stage3_negative_y;
  assign out_side = stage3_side;

endmodule
