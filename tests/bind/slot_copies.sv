// Copies of the slot register in the grade's sweep and pass, each against slot_hot in every cycle
// The specification (Revision B at 140 MHz, the table of the slot register's copies) has every copy load
// slot_next together with slot_hot, so that it equals slot_hot's slots from its first to its last in every
// cycle out of reset. Each copy is bound here with the slots that the table gives it for three multipliers.
// The widths of the copy and of slot_hot are passed in as well, and a copy whose width differs from its
// bounds fails at the first edge, so that a changed schedule cannot leave the comparison on the wrong bits.
module slot_copy_equal #(
    parameter string NAME = "",
    parameter int    PERIOD = 1,
    parameter int    FIRST = 0,
    parameter int    LAST = 0
) (
    input logic              clk,
    input logic              rst_n,
    input logic [PERIOD-1:0] slot_hot,
    input logic [LAST:FIRST] copy,
    input int                slot_hot_width,
    input int                copy_width
);

  localparam int MAX_REPORTS = 5;

  int unsigned cycles = 0;
  int unsigned differences = 0;
  bit          width_reported = 0;

  always @(negedge clk) begin
    if (!width_reported && (slot_hot_width != PERIOD || copy_width != LAST - FIRST + 1)) begin
      width_reported = 1;
      $error("SLOT COPY WIDTH: %s holds %0d bits of %0d, the bounds %0d:%0d of %0d", NAME, copy_width,
             slot_hot_width, LAST, FIRST, PERIOD);
    end
    if (rst_n === 1'b1) begin
      cycles++;
      if (copy !== slot_hot[LAST:FIRST]) begin
        differences++;
        if (differences <= MAX_REPORTS) begin
          $error("SLOT COPY DIFFERS at %.3f ns: %s is %b, slot_hot[%0d:%0d] is %b", $realtime, NAME, copy, LAST,
                 FIRST, slot_hot[LAST:FIRST]);
        end
      end
    end
  end

  final begin
    if (differences == 0 && cycles > 0 && !width_reported) begin
      $display("SLOT COPY PASS: %s equal in %0d cycles", NAME, cycles);
    end else begin
      $display("SLOT COPY FAIL: %s differs in %0d of %0d cycles", NAME, differences, cycles);
    end
  end

endmodule

// The sweep: five slots a period
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_operand_slot[0].operand_slot_hot"), .PERIOD(5), .FIRST(0), .LAST(4))
    sweep_operand_0 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[0].operand_slot_hot),
                     .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[0].operand_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_operand_slot[1].operand_slot_hot"), .PERIOD(5), .FIRST(0), .LAST(4))
    sweep_operand_1 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[1].operand_slot_hot),
                     .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[1].operand_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_operand_slot[2].operand_slot_hot"), .PERIOD(5), .FIRST(0), .LAST(4))
    sweep_operand_2 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[2].operand_slot_hot),
                     .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[2].operand_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_sight[0].sight_slot_hot"), .PERIOD(5), .FIRST(3), .LAST(4))
    sweep_sight_0 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_sight[0].sight_slot_hot),
                   .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_sight[0].sight_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_sight[1].sight_slot_hot"), .PERIOD(5), .FIRST(3), .LAST(4))
    sweep_sight_1 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_sight[1].sight_slot_hot),
                   .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_sight[1].sight_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.g_sight[2].sight_slot_hot"), .PERIOD(5), .FIRST(3), .LAST(4))
    sweep_sight_2 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_sight[2].sight_slot_hot),
                   .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_sight[2].sight_slot_hot)));
bind fit_sweep slot_copy_equal #(.NAME("u_sweep.square_slot_hot"), .PERIOD(5), .FIRST(0), .LAST(0))
    sweep_square (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(square_slot_hot),
                  .slot_hot_width($bits(slot_hot)), .copy_width($bits(square_slot_hot)));

// The pass: four slots a period
bind fit_pass slot_copy_equal #(.NAME("u_pass.g_operand_slot[0].operand_slot_hot"), .PERIOD(4), .FIRST(0), .LAST(2))
    pass_operand_0 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[0].operand_slot_hot),
                    .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[0].operand_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.g_operand_slot[1].operand_slot_hot"), .PERIOD(4), .FIRST(0), .LAST(1))
    pass_operand_1 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[1].operand_slot_hot),
                    .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[1].operand_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.g_operand_slot[2].operand_slot_hot"), .PERIOD(4), .FIRST(0), .LAST(3))
    pass_operand_2 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_operand_slot[2].operand_slot_hot),
                    .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_operand_slot[2].operand_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.g_projection[0].projection_slot_hot"), .PERIOD(4), .FIRST(3), .LAST(3))
    pass_projection_0 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_projection[0].projection_slot_hot),
                       .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_projection[0].projection_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.g_projection[1].projection_slot_hot"), .PERIOD(4), .FIRST(0), .LAST(0))
    pass_projection_1 (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(g_projection[1].projection_slot_hot),
                       .slot_hot_width($bits(slot_hot)), .copy_width($bits(g_projection[1].projection_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.distance_slot_hot"), .PERIOD(4), .FIRST(1), .LAST(1))
    pass_distance (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(distance_slot_hot),
                   .slot_hot_width($bits(slot_hot)), .copy_width($bits(distance_slot_hot)));
bind fit_pass slot_copy_equal #(.NAME("u_pass.weight_slot_hot"), .PERIOD(4), .FIRST(0), .LAST(3))
    pass_weight (.clk(clk), .rst_n(rst_n), .slot_hot(slot_hot), .copy(weight_slot_hot),
                 .slot_hot_width($bits(slot_hot)), .copy_width($bits(weight_slot_hot)));
