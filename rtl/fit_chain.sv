// Registers on a clock that ticks once a period, so stage j holds a value j periods longer
module fit_chain #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [WIDTH-1:0]            d,
    output logic [DEPTH-1:0][WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q[0] <= d;
      for (int j = 1; j < DEPTH; j++) begin
        q[j] <= q[j-1];
      end
    end
  end

endmodule
