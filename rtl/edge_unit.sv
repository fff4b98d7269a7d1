module edge_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [63:0]  sun,
    input  logic [15:0]  threshold,
    input  logic         in_valid,
    input  logic [31:0]  in_top,
    input  logic [31:0]  in_mid,
    input  logic [31:0]  in_bot,
    input  logic [8:0]   in_col,
    input  logic [9:0]   in_row,
    input  logic         in_sof,
    input  logic         in_buf,
    input  logic         in_end,
    input  logic         in_end_error,
    output logic         cand_buf,
    output logic [1:0]   cand_valid,
    input  logic [1:0]   cand_ready,
    output logic [17:0]  cand_address,
    output logic [127:0] cand_word,
    input  logic [3:0]   bank_busy,
    output logic         done,
    output logic         done_buf,
    output logic         done_error,
    output logic [15:0]  done_dropped
);

  // We look for maxima of the gradient projection along the sun direction, two pixels a beat, and turn each one
  // into a subpixel point (a, b) on one of 1,024 scans. A beat is evaluated when the next one arrives, so both of
  // its pixels see their neighbouring columns. A fixed pipeline then divides for the offset, forms a, b and the
  // scan, and merges a same-scan pair, and one queue per scan parity feeds the banks of the frame's buffer.

  // Frame start and end
  logic sof_beat;
  logic end_to_pending;
  logic end_to_frame;
  logic load;
  logic finish;
  logic pending_valid;
  logic pending_ended;
  logic pending_error;
  logic frame_valid;
  logic frame_ended;
  logic frame_error;

  assign sof_beat = in_valid & in_sof;
  assign end_to_pending = in_end & pending_valid;
  assign end_to_frame = in_end & ~pending_valid & frame_valid;
  assign load = pending_valid & ~frame_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ended <= 1'b0;
      pending_error <= 1'b0;
      frame_valid <= 1'b0;
      frame_ended <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      pending_valid <= sof_beat | (pending_valid & ~load);
      pending_ended <= ~sof_beat & (pending_ended | end_to_pending);
      pending_error <= ~sof_beat & (pending_error | (end_to_pending & in_end_error));
      if (load) begin
        frame_valid <= 1'b1;
        frame_ended <= pending_ended | end_to_pending;
        frame_error <= pending_error | (end_to_pending & in_end_error);
      end else begin
        frame_valid <= frame_valid & ~finish;
        frame_ended <= frame_ended | end_to_frame;
        frame_error <= frame_error | (end_to_frame & in_end_error);
      end
    end
  end

  // Next frame's parameters
  logic               pending_clk;
  logic signed [15:0] pending_dx;
  logic signed [15:0] pending_dy;
  logic [15:0]        pending_gain;
  logic [15:0]        pending_threshold;
  logic               pending_buf;

  clock_gate u_pending_gate (
      .clk(clk),
      .enable(sof_beat),
      .test_enable(scan_en),
      .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_dx <= sun[31:16];
    pending_dy <= sun[15:0];
    pending_gain <= sun[47:32];
    pending_threshold <= threshold;
    pending_buf <= in_buf;
  end

  // Current frame's parameters
  logic               frame_clk;
  logic signed [15:0] frame_dx;
  logic signed [15:0] frame_dy;
  logic [16:0]        size_x;
  logic [16:0]        size_y;
  logic [15:0]        frame_threshold;
  logic               frame_buf;

  clock_gate u_frame_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_dx <= pending_dx;
    frame_dy <= pending_dy;
    size_x <= pending_dx[15] ? 17'(-pending_dx) : 17'(pending_dx);
    size_y <= pending_dy[15] ? 17'(-pending_dy) : 17'(pending_dy);
    frame_threshold <= pending_threshold;
    frame_buf <= pending_buf;
  end

  assign cand_buf = frame_buf;

  // Setup sequence
  logic       setup_busy;
  logic [4:0] setup_count;
  logic       gain_steps;

  assign gain_steps = setup_busy & ~setup_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_count <= '0;
    end else if (load) begin
      setup_busy <= 1'b1;
      setup_count <= '0;
    end else if (setup_busy) begin
      setup_busy <= (setup_count != 5'd17);
      setup_count <= setup_count + 5'd1;
    end
  end

  // Sector, keys and gain products
  function automatic logic signed [17:0] stepped(input logic signed [1:0] step, input logic signed [15:0] value);
    if (step == 2'sd1) begin
      return 18'(value);
    end
    if (step == -2'sd1) begin
      return -18'(value);
    end
    return '0;
  endfunction

  logic               horner_clk;
  logic [15:0]        gain_shift;
  logic signed [31:0] dx_gain;
  logic signed [31:0] dy_gain;
  logic signed [1:0]  step_x;
  logic signed [1:0]  step_y;
  logic signed [17:0] key_a;
  logic signed [17:0] key_b;
  logic signed [17:0] minus_key_a;
  logic signed [17:0] minus_key_b;
  logic signed [24:0] lean_x;
  logic signed [24:0] lean_y;

  clock_gate u_horner_gate (
      .clk(clk),
      .enable(load | gain_steps),
      .test_enable(scan_en),
      .gated_clk(horner_clk)
  );

  assign lean_x = 25'(size_x) * 25'sd128 - 25'(size_y) * 25'sd53;
  assign lean_y = 25'(size_y) * 25'sd128 - 25'(size_x) * 25'sd53;

  always_ff @(posedge horner_clk) begin
    gain_shift <= load ? pending_gain : {gain_shift[14:0], 1'b0};
    dx_gain <= ((setup_count == 5'd0) ? 32'sd0 : dx_gain <<< 1) + (gain_shift[15] ? 32'(frame_dx) : 32'sd0);
    dy_gain <= ((setup_count == 5'd0) ? 32'sd0 : dy_gain <<< 1) + (gain_shift[15] ? 32'(frame_dy) : 32'sd0);
    step_x <= (lean_x > 25'sd0) ? (frame_dx[15] ? -2'sd1 : 2'sd1) : 2'sd0;
    step_y <= (lean_y > 25'sd0) ? (frame_dy[15] ? -2'sd1 : 2'sd1) : 2'sd0;
    key_a <= stepped(step_x, frame_dx) + stepped(step_y, frame_dy);
    key_b <= stepped(step_y, frame_dx) - stepped(step_x, frame_dy);
    minus_key_a <= stepped(-step_x, frame_dx) + stepped(-step_y, frame_dy);
    minus_key_b <= stepped(step_x, frame_dy) - stepped(step_y, frame_dx);
  end

  // Beat hold
  logic        beat_take;
  logic        fire;
  logic [31:0] top_used;
  logic        hold_clk;
  logic        hold_valid;
  logic        hold_first;
  logic        hold_last;
  logic [31:0] hold_top;
  logic [31:0] hold_mid;
  logic [31:0] hold_bot;
  logic [15:0] left_top;
  logic [15:0] left_mid;
  logic [15:0] left_bot;

  // Row 0 of the projection is never written, so the top row of centre row 1 is read as zero.
  assign top_used = (in_row == 10'd1) ? 32'd0 : in_top;
  assign beat_take = in_valid & (in_row != 10'd0);
  // Column 511 has no next beat, so it is evaluated in the cycle after it arrives.
  assign fire = hold_valid & (hold_last | beat_take);

  clock_gate u_hold_gate (
      .clk(clk),
      .enable(beat_take),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_top <= top_used;
    hold_mid <= in_mid;
    hold_bot <= in_bot;
    hold_first <= (in_col == 9'd0);
    hold_last <= (in_col == 9'd511);
    left_top <= hold_top[31:16];
    left_mid <= hold_mid[31:16];
    left_bot <= hold_bot[31:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= beat_take | (hold_valid & ~fire & ~in_end);
    end
  end

  // Window and neighbour selection
  function automatic logic [15:0] neighbour(input logic [15:0] window [9], input logic signed [1:0] row_step,
                                            input logic signed [1:0] column_step);
    case ({row_step, column_step})
      {-2'sd1, -2'sd1}: return window[0];
      {-2'sd1, 2'sd0}: return window[1];
      {-2'sd1, 2'sd1}: return window[2];
      {2'sd0, -2'sd1}: return window[3];
      {2'sd0, 2'sd1}: return window[5];
      {2'sd1, -2'sd1}: return window[6];
      {2'sd1, 2'sd0}: return window[7];
      {2'sd1, 2'sd1}: return window[8];
      default: return window[4];
    endcase
  endfunction

  logic [15:0] next_top;
  logic [15:0] next_mid;
  logic [15:0] next_bot;
  logic [15:0] even_window [9];
  logic [15:0] odd_window [9];

  assign next_top = hold_last ? 16'd0 : top_used[15:0];
  assign next_mid = hold_last ? 16'd0 : in_mid[15:0];
  assign next_bot = hold_last ? 16'd0 : in_bot[15:0];

  assign even_window = '{left_top, hold_top[15:0], hold_top[31:16],
                         left_mid, hold_mid[15:0], hold_mid[31:16],
                         left_bot, hold_bot[15:0], hold_bot[31:16]};
  assign odd_window = '{hold_top[15:0], hold_top[31:16], next_top,
                        hold_mid[15:0], hold_mid[31:16], next_mid,
                        hold_bot[15:0], hold_bot[31:16], next_bot};

  // Pipeline clock and beat flags
  localparam int OFFSET_DEPTH = 7;

  logic                  pipe_enable;
  logic                  pipe_clk;
  logic [OFFSET_DEPTH:0] stage_valid;
  logic [OFFSET_DEPTH:0] stage_first;
  logic                  product_valid;
  logic                  product_even;
  logic                  product_odd;
  logic                  coordinate_even;
  logic                  coordinate_odd;
  logic [1:0]            route_valid;
  logic                  route_clash;

  assign pipe_enable = fire | (|stage_valid) | product_valid | coordinate_even | coordinate_odd;

  clock_gate u_pipe_gate (
      .clk(clk),
      .enable(pipe_enable),
      .test_enable(scan_en),
      .gated_clk(pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      product_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[OFFSET_DEPTH-1:0], fire};
      product_valid <= stage_valid[OFFSET_DEPTH];
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_first <= {stage_first[OFFSET_DEPTH-1:0], hold_first};
  end

  // Window registers
  logic [15:0] even_minus;
  logic [15:0] even_centre;
  logic [15:0] even_plus;
  logic [15:0] odd_minus;
  logic [15:0] odd_centre;
  logic [15:0] odd_plus;
  logic        window_last;

  always_ff @(posedge pipe_clk) begin
    even_minus <= neighbour(even_window, -step_y, -step_x);
    even_centre <= hold_mid[15:0];
    even_plus <= neighbour(even_window, step_y, step_x);
    odd_minus <= neighbour(odd_window, -step_y, -step_x);
    odd_centre <= hold_mid[31:16];
    odd_plus <= neighbour(odd_window, step_y, step_x);
    window_last <= hold_last;
  end

  // Maximum test and subpixel offset of both pixels
  logic       even_candidate;
  logic [5:0] even_magnitude;
  logic       even_negative;
  logic       odd_candidate;
  logic [5:0] odd_magnitude;
  logic       odd_negative;

  edge_offset u_even_offset (
      .clk(pipe_clk),
      .allowed(stage_valid[0] & ~stage_first[0]),
      .threshold(frame_threshold),
      .minus(even_minus),
      .centre(even_centre),
      .plus(even_plus),
      .candidate(even_candidate),
      .magnitude(even_magnitude),
      .negative(even_negative)
  );

  edge_offset u_odd_offset (
      .clk(pipe_clk),
      .allowed(stage_valid[0] & ~window_last),
      .threshold(frame_threshold),
      .minus(odd_minus),
      .centre(odd_centre),
      .plus(odd_plus),
      .candidate(odd_candidate),
      .magnitude(odd_magnitude),
      .negative(odd_negative)
  );

  // Offset times keys
  logic signed [6:0]  even_size;
  logic signed [6:0]  odd_size;
  logic signed [24:0] even_product_a;
  logic signed [24:0] even_product_b;
  logic signed [24:0] odd_product_a;
  logic signed [24:0] odd_product_b;

  // The sign picks a negated key, so no negation sits in front of the multipliers.
  assign even_size = $signed({1'b0, even_magnitude});
  assign odd_size = $signed({1'b0, odd_magnitude});

  always_ff @(posedge pipe_clk) begin
    even_product_a <= 25'(even_size) * 25'(even_negative ? minus_key_a : key_a);
    even_product_b <= 25'(even_size) * 25'(even_negative ? minus_key_b : key_b);
    odd_product_a <= 25'(odd_size) * 25'(odd_negative ? minus_key_a : key_a);
    odd_product_b <= 25'(odd_size) * 25'(odd_negative ? minus_key_b : key_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_even <= 1'b0;
      product_odd <= 1'b0;
    end else begin
      product_even <= stage_valid[OFFSET_DEPTH] & even_candidate;
      product_odd <= stage_valid[OFFSET_DEPTH] & odd_candidate;
    end
  end

  // Row terms
  logic               row_step;
  logic               row_clk;
  logic signed [25:0] row_a;
  logic signed [25:0] row_b;
  logic [41:0]        row_s;
  logic signed [25:0] next_row_a;
  logic signed [25:0] next_row_b;
  logic [41:0]        next_row_s;
  logic [32:0]        dark_x;
  logic [32:0]        dark_y;

  assign row_step = stage_valid[OFFSET_DEPTH] & stage_first[OFFSET_DEPTH];
  assign next_row_a = row_a + 26'(frame_dy);
  assign next_row_b = row_b + 26'(frame_dx);
  assign next_row_s = row_s + 42'(dx_gain);
  assign dark_x = dx_gain[31] ? 33'(-dx_gain) : 33'd0;
  assign dark_y = dy_gain[31] ? 33'd0 : 33'(dy_gain);

  clock_gate u_row_gate (
      .clk(clk),
      .enable(load | setup_busy | row_step),
      .test_enable(scan_en),
      .gated_clk(row_clk)
  );

  // Setup steps 0 to 15 form the gain products, step 16 adds their dark parts and step 17 multiplies by 1023.
  always_ff @(posedge row_clk) begin
    if (row_step) begin
      row_a <= next_row_a;
      row_b <= next_row_b;
      row_s <= next_row_s;
    end else begin
      row_a <= '0;
      row_b <= '0;
      row_s <= (setup_count == 5'd17) ? (row_s << 10) - row_s : 42'(dark_x) + 42'(dark_y);
    end
  end

  // Column accumulators
  logic               position_clk;
  logic signed [26:0] position_a;
  logic signed [26:0] position_b;
  logic [41:0]        position_s;

  clock_gate u_position_gate (
      .clk(clk),
      .enable(stage_valid[OFFSET_DEPTH]),
      .test_enable(scan_en),
      .gated_clk(position_clk)
  );

  // They step as a beat enters the coordinate stage and hold its even pixel there.
  always_ff @(posedge position_clk) begin
    if (stage_first[OFFSET_DEPTH]) begin
      position_a <= 27'(next_row_a);
      position_b <= 27'(next_row_b);
      position_s <= next_row_s;
    end else begin
      position_a <= position_a + (27'(frame_dx) <<< 1);
      position_b <= position_b - (27'(frame_dy) <<< 1);
      position_s <= position_s - (42'(dy_gain) << 1);
    end
  end

  // Coordinates and scan
  function automatic logic [9:0] scan_number(input logic [41:0] numerator);
    return (numerator[41:39] != 3'd0) ? 10'd1023 : numerator[38:29];
  endfunction

  logic signed [33:0] even_a_sum;
  logic signed [33:0] odd_a_sum;
  logic signed [33:0] even_b_sum;
  logic signed [33:0] odd_b_sum;
  logic [41:0]        odd_s;

  assign even_a_sum = (34'(position_a) <<< 6) + 34'(even_product_a);
  assign odd_a_sum = (34'(position_a) <<< 6) + (34'(frame_dx) <<< 6) + 34'(odd_product_a);
  assign even_b_sum = (34'(position_b) <<< 6) + 34'(even_product_b);
  assign odd_b_sum = (34'(position_b) <<< 6) - (34'(frame_dy) <<< 6) + 34'(odd_product_b);
  assign odd_s = position_s - 42'(dy_gain);

  logic [9:0]  even_scan;
  logic [17:0] even_a;
  logic [17:0] even_b;
  logic [9:0]  odd_scan;
  logic [17:0] odd_a;
  logic [17:0] odd_b;

  always_ff @(posedge pipe_clk) begin
    even_scan <= scan_number(position_s);
    even_a <= even_a_sum[31:14];
    even_b <= even_b_sum[31:14];
    odd_scan <= scan_number(odd_s);
    odd_a <= odd_a_sum[31:14];
    odd_b <= odd_b_sum[31:14];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate_even <= 1'b0;
      coordinate_odd <= 1'b0;
    end else begin
      coordinate_even <= product_even;
      coordinate_odd <= product_odd;
    end
  end

  // Pair merge and routing by scan parity
  logic same_scan;
  logic odd_first;
  logic keep_even;
  logic keep_odd;
  logic clash;

  assign same_scan = coordinate_even & coordinate_odd & (even_scan == odd_scan);
  assign odd_first = $signed(odd_a) < $signed(even_a);
  assign clash = coordinate_even & coordinate_odd & ~same_scan & (even_scan[0] == odd_scan[0]);
  assign keep_even = coordinate_even & ~(same_scan & odd_first);
  assign keep_odd = coordinate_odd & ~(same_scan & ~odd_first) & ~clash;

  logic [8:0]  route_address [2];
  logic [17:0] route_a [2];
  logic [17:0] route_b [2];
  logic [1:0]  even_here;
  logic [1:0]  odd_here;

  for (genvar parity = 0; parity < 2; parity++) begin : g_route
    assign even_here[parity] = keep_even & (even_scan[0] == 1'(parity));
    assign odd_here[parity] = keep_odd & (odd_scan[0] == 1'(parity));

    always_ff @(posedge pipe_clk) begin
      route_address[parity] <= even_here[parity] ? even_scan[9:1] : odd_scan[9:1];
      route_a[parity] <= even_here[parity] ? even_a : odd_a;
      route_b[parity] <= even_here[parity] ? even_b : odd_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= '0;
      route_clash <= 1'b0;
    end else begin
      route_valid <= even_here | odd_here;
      route_clash <= clash;
    end
  end

  // Queues
  logic [1:0] queue_dropped;

  for (genvar parity = 0; parity < 2; parity++) begin : g_queue
    logic [17:0] head_a;
    logic [17:0] head_b;

    edge_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .arrive_valid(route_valid[parity]),
        .arrive_address(route_address[parity]),
        .arrive_a(route_a[parity]),
        .arrive_b(route_b[parity]),
        .arrive_dropped(queue_dropped[parity]),
        .head_valid(cand_valid[parity]),
        .head_ready(cand_ready[parity]),
        .head_address(cand_address[parity*9+:9]),
        .head_a(head_a),
        .head_b(head_b)
    );

    assign cand_word[parity*64+:64] = {1'b1, head_a, head_b, 27'd0};
  end

  // Dropped candidates, saturating
  logic [15:0] drop_count;
  logic [16:0] drop_sum;

  assign drop_sum = 17'(drop_count) + 17'(route_clash) + 17'(queue_dropped[0]) + 17'(queue_dropped[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (load) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // Frame done
  logic pipeline_busy;

  assign pipeline_busy = hold_valid | (|stage_valid) | product_valid | coordinate_even | coordinate_odd
                       | (|route_valid) | route_clash;
  assign finish = frame_valid & frame_ended & ~setup_busy & ~pipeline_busy & ~(|cand_valid) & ~(|bank_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_buf <= 1'b0;
      done_error <= 1'b0;
      done_dropped <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        done_buf <= frame_buf;
        done_error <= frame_error;
        done_dropped <= drop_count;
      end
    end
  end

  // Frame order checks
  one_pending_frame: assert property (@(posedge clk) disable iff (!rst_n) sof_beat |-> !pending_valid || load);

  rows_after_setup: assert property (@(posedge clk) disable iff (!rst_n)
      beat_take |-> frame_valid && !setup_busy && !pending_valid);

endmodule
