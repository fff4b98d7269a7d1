// Sobel gradient of each window's centre row, projected onto the sun direction, two pixels a beat.
// A window beat is reduced to column sums and differences, and its gradients are computed when the next beat of
// the row brings the right-hand column, or one cycle later for the last beat of a row.
// The products, then their sums with the shift, saturation and border mask, take one stage each, and the output
// counts its position because projection beats leave in raster order.
module grad_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] sun,
    input  logic        in_valid,
    input  logic [23:0] in_top,
    input  logic [23:0] in_mid,
    input  logic [23:0] in_bot,
    input  logic [8:0]  in_col,
    // The row only tells whether it is 2 or later, because the output counts its own position.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  in_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        in_sof,
    input  logic        in_buf,
    input  logic        in_end,
    input  logic        in_end_error,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [8:0]  out_col,
    output logic [9:0]  out_row,
    output logic        out_sof,
    output logic        out_buf,
    output logic        out_end,
    output logic        out_end_error
);

  localparam logic [8:0] LAST_COL = 9'd511;

  // Beat markers
  typedef struct packed {
    logic valid;
    logic sof;
    logic frame_end;
    logic end_error;
    logic store;
    logic zero_low;
    logic zero_high;
  } mark_t;

  // Column sums and differences
  logic [13:0]        sum_low;
  logic [13:0]        sum_high;
  logic signed [12:0] diff_low;
  logic signed [12:0] diff_high;

  assign sum_low = {2'b0, in_top[11:0]} + {1'b0, in_mid[11:0], 1'b0} + {2'b0, in_bot[11:0]};
  assign sum_high = {2'b0, in_top[23:12]} + {1'b0, in_mid[23:12], 1'b0} + {2'b0, in_bot[23:12]};
  assign diff_low = $signed({1'b0, in_bot[11:0]}) - $signed({1'b0, in_top[11:0]});
  assign diff_high = $signed({1'b0, in_bot[23:12]}) - $signed({1'b0, in_top[23:12]});

  // Column history
  logic [13:0]        current_sum_low_q;
  logic [13:0]        current_sum_high_q;
  logic signed [12:0] current_diff_low_q;
  logic signed [12:0] current_diff_high_q;
  logic [13:0]        previous_sum_q;
  logic signed [12:0] previous_diff_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_sum_low_q <= sum_low;
      current_sum_high_q <= sum_high;
      current_diff_low_q <= diff_low;
      current_diff_high_q <= diff_high;
      previous_sum_q <= current_sum_high_q;
      previous_diff_q <= current_diff_high_q;
    end
  end

  // Gradients of the current beat
  logic signed [14:0] gx_low;
  logic signed [14:0] gx_high;
  logic signed [14:0] gy_low;
  logic signed [14:0] gy_high;

  assign gx_low = $signed({1'b0, current_sum_high_q}) - $signed({1'b0, previous_sum_q});
  assign gx_high = $signed({1'b0, sum_low}) - $signed({1'b0, current_sum_low_q});
  assign gy_low = 15'(previous_diff_q) + (15'(current_diff_low_q) <<< 1) + 15'(current_diff_high_q);
  assign gy_high = 15'(current_diff_low_q) + (15'(current_diff_high_q) <<< 1) + 15'(diff_low);

  // Emission and frame markers
  logic new_frame;
  logic inner_row;
  logic trigger;
  logic emit;
  logic end_event;
  logic end_event_error;
  logic placeholder;
  logic tail_q;
  logic started_q;
  logic end_late_q;
  logic end_late_error_q;
  logic end_deferred_q;
  logic end_deferred_error_q;
  logic frame_store_q;

  assign new_frame = in_valid & in_sof;
  assign inner_row = |in_row[9:1];
  assign trigger = in_valid & (in_col != 9'd0) & inner_row;
  assign emit = trigger | tail_q;

  // An end on a frame's last beat is taken one cycle later, so that it follows the row's last projection.
  assign end_event = (in_end & ~(in_valid & ~in_sof)) | end_late_q;
  assign end_event_error = end_late_q ? end_late_error_q : in_end_error;

  // A frame cut before its first projection still gets a start: a zero beat at row 1, column 0, whose end
  // follows in the next cycle. Every stage below then sees a start and an end for every frame.
  assign placeholder = end_event & ~started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 1'b0;
      started_q <= 1'b0;
      end_late_q <= 1'b0;
      end_late_error_q <= 1'b0;
      end_deferred_q <= 1'b0;
      end_deferred_error_q <= 1'b0;
      frame_store_q <= 1'b0;
    end else begin
      tail_q <= in_valid & (in_col == LAST_COL) & inner_row;
      started_q <= ~new_frame & (started_q | emit | placeholder);
      end_late_q <= in_end & in_valid & ~in_sof;
      end_late_error_q <= in_end_error;
      end_deferred_q <= placeholder;
      end_deferred_error_q <= end_event_error;
      if (new_frame) begin
        frame_store_q <= in_buf;
      end
    end
  end

  // The beat emitted now is column 0 when the trigger is beat 1, and column 511 on a tail.
  mark_t gradient_mark;
  mark_t gradient_mark_q;
  logic  load_sun_q;

  assign gradient_mark.valid = emit | placeholder;
  assign gradient_mark.sof = (emit & ~started_q) | placeholder;
  assign gradient_mark.frame_end = (end_event & started_q) | end_deferred_q;
  assign gradient_mark.end_error = end_deferred_q ? end_deferred_error_q : end_event_error;
  assign gradient_mark.store = frame_store_q;
  assign gradient_mark.zero_low = placeholder | (trigger & (in_col == 9'd1));
  assign gradient_mark.zero_high = placeholder | tail_q;

  logic signed [14:0] gradient_gx_low_q;
  logic signed [14:0] gradient_gx_high_q;
  logic signed [14:0] gradient_gy_low_q;
  logic signed [14:0] gradient_gy_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_mark_q <= '0;
      load_sun_q <= 1'b0;
    end else begin
      gradient_mark_q <= gradient_mark;
      load_sun_q <= new_frame;
    end
  end

  always_ff @(posedge clk) begin
    gradient_gx_low_q <= gx_low;
    gradient_gx_high_q <= gx_high;
    gradient_gy_low_q <= gy_low;
    gradient_gy_high_q <= gy_high;
  end

  // Sun direction
  // We sample the direction one cycle after the frame's first window beat, behind the old frame's last product.
  // The active configuration changes only at a frame start at the pixel input, several cycles before that
  // beat, so the value is the frame's own unless a later frame has already started, and then this frame is too
  // short to have a projection.
  logic [31:0]        sun_q;
  logic signed [15:0] dx;
  logic signed [15:0] dy;

  always_ff @(posedge clk) begin
    if (load_sun_q) begin
      sun_q <= sun;
    end
  end

  assign dx = sun_q[31:16];
  assign dy = sun_q[15:0];

  // Products
  logic signed [30:0] product_x_low;
  logic signed [30:0] product_y_low;
  logic signed [30:0] product_x_high;
  logic signed [30:0] product_y_high;

  assign product_x_low = gradient_gx_low_q * dx;
  assign product_y_low = gradient_gy_low_q * dy;
  assign product_x_high = gradient_gx_high_q * dx;
  assign product_y_high = gradient_gy_high_q * dy;

  mark_t              product_mark_q;
  logic signed [30:0] product_x_low_q;
  logic signed [30:0] product_y_low_q;
  logic signed [30:0] product_x_high_q;
  logic signed [30:0] product_y_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_mark_q <= '0;
    end else begin
      product_mark_q <= gradient_mark_q;
    end
  end

  always_ff @(posedge clk) begin
    product_x_low_q <= product_x_low;
    product_y_low_q <= product_y_low;
    product_x_high_q <= product_x_high;
    product_y_high_q <= product_y_high;
  end

  // Projection
  logic signed [31:0] dot_low;
  logic signed [31:0] dot_high;
  logic [15:0]        projection_low;
  logic [15:0]        projection_high;

  assign dot_low = 32'(product_x_low_q) + 32'(product_y_low_q);
  assign dot_high = 32'(product_x_high_q) + 32'(product_y_high_q);
  assign projection_low = saturate(18'(dot_low >>> 14));
  assign projection_high = saturate(18'(dot_high >>> 14));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_end <= 1'b0;
      out_end_error <= 1'b0;
    end else begin
      out_valid <= product_mark_q.valid;
      out_sof <= product_mark_q.sof;
      out_end <= product_mark_q.frame_end;
      out_end_error <= product_mark_q.end_error;
    end
  end

  always_ff @(posedge clk) begin
    out_data[15:0] <= product_mark_q.zero_low ? 16'd0 : projection_low;
    out_data[31:16] <= product_mark_q.zero_high ? 16'd0 : projection_high;
    out_buf <= product_mark_q.store;
  end

  // Output position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col <= '0;
      out_row <= '0;
    end else if (product_mark_q.valid) begin
      if (product_mark_q.sof) begin
        out_col <= '0;
        out_row <= 10'd1;
      end else begin
        out_col <= out_col + 9'd1;
        out_row <= out_row + {9'd0, out_col == LAST_COL};
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
