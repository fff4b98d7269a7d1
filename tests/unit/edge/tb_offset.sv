// Offset pipeline bench: random samples and thresholds over the whole 16-bit range, results to a file
`timescale 1ns / 1ps

module tb_offset;

  localparam int SAMPLES = 50000;
  localparam int LATENCY = 7;

  logic        clk = 1'b0;
  logic [15:0] minus;
  logic [15:0] centre;
  logic [15:0] plus;
  logic [15:0] threshold;
  logic        candidate;
  logic [5:0]  magnitude;
  logic        negative;
  logic [63:0] history [LATENCY];
  int          file;
  string       path;

  edge_offset u_edge_offset (
      .clk(clk),
      .allowed(1'b1),
      .threshold(threshold),
      .minus(minus),
      .centre(centre),
      .plus(plus),
      .candidate(candidate),
      .magnitude(magnitude),
      .negative(negative)
  );

  // One sample in three is drawn near a peak, so most of them reach the divider
  initial begin
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "tb_offset: no +out=FILE");
    end
    file = $fopen(path, "w");
    for (int k = 0; k < SAMPLES + LATENCY; k++) begin
      minus = 16'($urandom);
      centre = 16'($urandom);
      plus = 16'($urandom);
      threshold = 16'($urandom);
      if (k % 3 != 0) begin
        centre = 16'($urandom_range(32767));
        minus = centre - 16'($urandom_range(int'(centre)));
        plus = centre - 16'($urandom_range(int'(centre)));
        threshold = 16'(-$urandom_range(200));
      end
      history[k % LATENCY] = {threshold, minus, centre, plus};
      #4 clk = 1'b1;
      #4 clk = 1'b0;
      if (k >= LATENCY - 1) begin
        $fdisplay(file, "%016h %0d %0d %0d", history[(k - LATENCY + 1) % LATENCY], candidate, magnitude, negative);
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
