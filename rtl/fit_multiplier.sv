// Signed 20 x 20 multiplier in two stages, two 20 x 10 partial products and then their sum
module fit_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [19:0] a,
    input  logic signed [19:0] b,
    output logic signed [39:0] product
);

  logic signed [19:0] a_q;
  logic signed [19:0] b_q;
  logic signed [29:0] low_q;
  logic signed [29:0] high_q;
  logic signed [39:0] product_q;
  logic signed [39:0] product_next;
  logic signed [29:0] a_wide;
  logic signed [29:0] b_low;
  logic signed [29:0] b_high;

  assign product_next = (40'(high_q) <<< 10) + 40'(low_q);
  assign a_wide = 30'(a_q);
  assign b_low = 30'(b_q[9:0]);
  assign b_high = 30'(signed'(b_q[19:10]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      low_q <= '0;
      high_q <= '0;
      product_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
      low_q <= a_wide * b_low;
      high_q <= a_wide * b_high;
      product_q <= product_next;
    end
  end

  assign product = product_q;

endmodule
