// Frame markers of one pipeline stream: starts and ends alternate, and no beat falls outside a frame
module stream_monitor #(
    parameter string NAME = "stream"
) (
    input  logic clk,
    input  logic rst_n,
    input  logic valid,
    input  logic sof,
    input  logic frame_end,
    input  logic end_error,
    input  logic store,
    output int   starts,
    output int   ends,
    output int   faults,
    output longint unsigned signature
);

  logic open;

  initial begin
    open = 1'b0;
    starts = 0;
    ends = 0;
    faults = 0;
    signature = 0;
  end

  // An end with a start closes the frame before, and an end with any other beat follows that beat.
  always @(posedge clk) begin
    if (!rst_n) begin
      open = 1'b0;
    end else begin
      if (valid && !sof && !open) begin
        $display("%s: beat outside a frame at %0t", NAME, $time);
        faults++;
      end
      if (frame_end) begin
        if (!open) begin
          $display("%s: end outside a frame at %0t", NAME, $time);
          faults++;
        end
        open = 1'b0;
        ends++;
        signature = signature * 31 + (end_error ? 2 : 1);
      end
      if (valid && sof) begin
        if (open) begin
          $display("%s: start inside a frame at %0t", NAME, $time);
          faults++;
        end
        open = 1'b1;
        starts++;
        signature = signature * 31 + 3 + longint'(store);
      end
    end
  end

endmodule
